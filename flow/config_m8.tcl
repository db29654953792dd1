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
# pin, and the driven timing view then read the output ports 4.4 ps apart
# from the block. The root moves next to the pin.
set cts_root_at_port 1
