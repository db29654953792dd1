# Flow settings for an outline sized at 51% utilization, 2% larger than the
# built one; the final layout's utilization check must fail on them.
source flow/config.tcl

set floorplan_utilization 0.51
