# The 950 MHz grade as its first release run laid it out, with the 850 MHz
# settings: a core of 410 rows and 3075 sites sized for 52% utilization, a
# 170.154 x 113.400 um die, and the clock pin 2.784 um east of the base's.
# Run it with constraints/func.sdc, that run's period.
set block [flow_block]
$block setDieArea [odb::Rect 0 0 [flow_dbu 170.154] [flow_dbu 113.400]]
$block setCoreArea [odb::Rect [flow_dbu 2.052] [flow_dbu 1.350] [flow_dbu 168.102] [flow_dbu 112.050]]

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $clock_pin $layer [flow_dbu 67.152] 0 [flow_dbu 67.176] [flow_dbu 0.084]
