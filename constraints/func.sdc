# Functional mode: core clock and the AXI clock behind its gate (ps, fF)

# Speed grade
# The period and the three interface budgets belong to the speed grade. This
# file holds the 850 MHz grade's values; a grade's own file (func_950.sdc)
# sets them first and then reads this one.
if {![info exists grade_core_period]} {
    set grade_core_period 1176.4
    set grade_west_budget 765
    set grade_east_budget 530
    set grade_north_budget 940
}

# Core clock
set core_period $grade_core_period
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# The gate passes every other core pulse, in the phase that axi_clk_en marks,
# so axi_clk rises with edges 1 and 5 of clk and falls with edge 2.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_axi_clock_gate.*/GCLK]
set axi_period [expr {2 * $core_period}]

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# West, front-end link
set west_inputs [get_ports {fe_sample_a* fe_sample_b* fe_valid fe_sector_start}]
set west_outputs [get_ports fe_tent_*]
set_input_delay {*}$core_reference -max $grade_west_budget $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max $grade_west_budget $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East, decision stream
set east_inputs [get_ports dec_ready]
set east_outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core_reference -max $grade_east_budget $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max $grade_east_budget $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# North, AXI4-Lite
set north_inputs [get_ports -filter "direction == input" s_axi_*]
set north_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_reference -max $grade_north_budget $north_inputs
set_input_delay {*}$axi_reference -min 0 $north_inputs
set_output_delay {*}$axi_reference -max $grade_north_budget $north_outputs
set_output_delay {*}$axi_reference -min 0 $north_outputs

# South, clock control and resets
# Both resets and the gate enable come from registers of the channel top's
# clock and reset controller on the same clock tree. We give them half of
# their clock period and keep the other half for the buffer trees that take
# the resets to every control register. axi_rst_n belongs to the AXI fabric,
# so its budget counts in axi_clk periods.
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports {rst_n axi_clk_en}]
set_input_delay {*}$core_reference -min 0 [get_ports {rst_n axi_clk_en}]
set_input_delay {*}$axi_reference -max [expr {0.5 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_reference -min 0 [get_ports axi_rst_n]

# South, test
# scan_en stays free here, so that the flow times and repairs the shift
# paths at the core clock and one database closes both modes.
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $test_outputs
set_output_delay {*}$core_reference -min 0 $test_outputs
