# Functional mode of the 950 MHz speed grade (ps, fF)
# The grade runs the same RTL, outline and pins as the 850 MHz block at a
# core period of 1052.6 ps. Each interface keeps the share of the period
# that the 850 MHz budgets give it (765, 530 and 940 ps of 1176.4 and
# 2352.8 ps), rounded down, as the specification's 950 MHz limits state.
# The south controls keep their half period, which func.sdc derives.
set grade_core_period 1052.6
set grade_west_budget 684
set grade_east_budget 474
set grade_north_budget 841

source constraints/func.sdc
