# A spare gate whose input was left open, and a change twice the size of
# the threshold ECO, for which the spares near the control logic fall short.
set open_gate [[flow_block] findInst spare_c00_1]
set open_pin [$open_gate findITerm A]
$open_gate setDoNotTouch 0
[$open_pin getNet] setDoNotTouch 0
$open_pin disconnect
set spare_reach_need {8 48}
