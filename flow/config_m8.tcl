# Layout settings of the eight-survivor derivative (M = 8)
# The derivative is a base-layer design of its own at 850 MHz, with its own
# outline at the 850 MHz block's utilization and aspect. Every setting of
# the 850 MHz block holds, except those below (doc/plan.rst, Eight-survivor
# derivative).
source flow/config.tcl

# Scan
# The same five chains carry about a sixth more flops, 1,239 or 1,240 each.
set scan_max_length 1250

# Hold repair behind the tree and on the global routes keeps the worst
# setup slack that setup repair left.
set hold_setup_floor 1

# Spare cells
# The 850 MHz block's grid stands about 32 um apart in the larger core, so
# a control group may find only one grid cluster within reach. Each group
# gets a third cluster of its own, so that a change the size of the
# threshold ECO still finds its four flops within 30 um.
set spare_control_clusters 3

# Clock tree
# The tree's root stands near the middle of the sinks, 77 um above the clock
# pin. A buffer next to the pin drives the wire to it, so that the driven
# timing view does not see that wire as a lumped pin load, and the root stays
# where the tree was balanced from. The loop gate and the survivor gate hang
# on one shared buffer, so that both halves of the survivor loop share more
# of their clock path. Each SRAM's leaf buffer hangs on the tree through a
# tap beside a tree net's driver, within this reach of the SRAM.
set cts_port_driver 1
set cts_shared_gates {u_front.u_candidate_network.u_loop_gate.* u_front.u_survivor_select.u_survivor_gate.*}
set cts_macro_tap_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_macro_tap_reach 60.0

# Repair at placement
# The derivative's target allows SLVT in at most a tenth of the cells.
set repair_slvt_max_share 0.10

# Repair behind the tree and on the global routes
# Setup repair changes only the cells of failing paths. On the global routes
# it aims at 45 ps, and recovery then takes SLVT cells back to LVT wherever
# setup keeps 55 ps (doc/plan.rst, Eight-survivor derivative, second
# revision).
set repair_failing_paths_only 1
set groute_setup_margin 45
set recover_setup_margin 55

# Hold repair on the extracted routes
# A hold cell may take an end's setup down to the 850 MHz block's repair
# margin, not to the 45 ps that the global routes aim at.
set hold_eco_setup_margin 15

# ECO
# The threshold ECO lands beside the table port, where M2 to M6 carry 1.5
# to 2.5 times the wire that they carry at the 850 MHz block's ECO, and the
# router there moved the wires of 87 unchanged nets to make way. The ECO
# holds the wiring of the nets that it does not change (flow/eco.tcl).
set eco_hold_wires 1
