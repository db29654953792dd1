# Synthesis of the block at the slow corner
set out $env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $env(THREADS)

# Libraries: standard cells first, since the first file sets the time unit
foreach lib $env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_dont_use $env(SYNTH_DONT_USE)

foreach lef $env(SYNTH_LEFS) { read_lef $lef }
flow_source $env(SYNTH_WIRE_RC)

# Register policy
# Registers keep their names and polarity, so that the register check of the
# sign-off and the equivalence proof can pair them. Constant and equal
# registers stay too, because the outline is derived from this netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options [list -top $env(SYNTH_TOP)]
foreach dir $env(SYNTH_INCLUDES) { lappend rtl_options -include $dir }
foreach define $env(SYNTH_DEFINES) { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Instantiated clock gates stay, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$env(SYNTH_TOP).v
