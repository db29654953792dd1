# Inductive step of the equivalence of the original and the mutated RTL
yosys -import
source formal/copies.tcl

read_copy original $::env(ORIGINAL_RTL) $::env(RESET_CYCLES) {}
read_copy mutated $::env(MUTATED_RTL) $::env(RESET_CYCLES) {}

# Unpaired signals
# The mutated go_next, and record_load after it, differ from the original in the cycle after
# the first cycle of a reset, so they get no equivalence point. Every other signal of the same
# name is paired.
design -reset
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
equiv_make -blacklist formal/unpaired.txt original mutated equiv
hierarchy -top equiv
equiv_simple
equiv_struct
equiv_induct -seq $::env(INDUCTION_DEPTH)
tee -o $::env(OUTPUT_DIR)/equiv_status.txt equiv_status
equiv_status -assert
