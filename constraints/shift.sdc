# Scan shift mode: 100 MHz scan clock on clk (ps, fF)

# Scan clock
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift
# scan_en is held high for the whole mode. It also opens the test enable of
# every clock gate, so all registers take the scan clock.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Port delays, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chains at half the scan period.
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set_input_delay {*}$scan_reference -max [expr {0.5 * $scan_period}] $chain_inputs
set_input_delay {*}$scan_reference -min 0 $chain_inputs
set_output_delay {*}$scan_reference -max [expr {0.5 * $scan_period}] $chain_outputs
set_output_delay {*}$scan_reference -min 0 $chain_outputs

# Other ports
# Functional pins only reach the SRAM inputs and the outputs while shifting,
# so they get the same half period.
set other_inputs [get_ports -filter "direction == input" {fe_* dec_* s_axi_* rst_n axi_rst_n axi_clk_en}]
set other_outputs [get_ports -filter "direction == output" {fe_* dec_* s_axi_*}]
set_input_delay {*}$scan_reference -max [expr {0.5 * $scan_period}] $other_inputs
set_input_delay {*}$scan_reference -min 0 $other_inputs
set_output_delay {*}$scan_reference -max [expr {0.5 * $scan_period}] $other_outputs
set_output_delay {*}$scan_reference -min 0 $other_outputs
