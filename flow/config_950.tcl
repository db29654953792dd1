# Layout settings of the 950 MHz speed grade
# The grade lays out the 850 MHz block's RTL at a core period of 1052.6 ps
# (constraints/func_950.sdc) in the same slot: the outline, the signal pins
# and the supply straps of release 1.0 stay. Every setting of the 850 MHz
# block holds, except those below.
source flow/config.tcl

# Outline and pins of release 1.0
# The core of 413 rows and 3096 sites gives the 171.288 x 114.210 um die,
# and the supply grid, whose straps follow the core, comes out the same.
set floorplan_fixed_core {413 3096}
set floorplan_pin_abstract views/base/pasni_det.lef

# Utilization
# The fixed core holds the grade's cells as synthesized at 1052.6 ps, with
# their placement growth, scan flops, taps and macros, at 51.3% (the
# floorplan's outline report). That is the grade's target, and the same
# tolerances as the 850 MHz block's apply around it.
set floorplan_utilization 0.513
