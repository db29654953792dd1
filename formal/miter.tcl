# Sequential miter of the original and the mutated RTL, written as AIGER
yosys -import
source formal/copies.tcl

read_copy original $::env(ORIGINAL_RTL) $::env(RESET_CYCLES) $::env(EXPOSE)
read_copy mutated $::env(MUTATED_RTL) $::env(RESET_CYCLES) $::env(EXPOSE)

design -reset
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
miter -equiv -flatten -make_outputs original mutated miter
hierarchy -top miter

# Power-up state of both copies
setundef -init -zero
opt -fast
tee -o $::env(OUTPUT_DIR)/stat.txt stat

# Trigger alone
# The outputs of both copies stay in miter.il, where a counterexample is replayed on in_clk,
# and the AIGER file keeps only the trigger as its one property.
write_rtlil $::env(OUTPUT_DIR)/miter.il
delete -port w:gold_* w:gate_*
formalff -clk2ff
select -assert-none w:in_clk %co1 t:* %i
techmap
opt -fast
setundef -zero
aigmap
write_aiger -zinit -map $::env(OUTPUT_DIR)/miter.map $::env(OUTPUT_DIR)/miter.aig
