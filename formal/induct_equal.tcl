# Inductive step of the equivalence of the derivative and its equal-state validity mutant
yosys -import
source formal/copies.tcl

read_copy original $::env(ORIGINAL_RTL) 4 {}
read_copy mutated $::env(MUTATED_RTL) 4 {}

# Unpaired signals
# The mutated flag of survivors 2 and 7 differs from the original whenever one of its two
# candidates is invalid, and so do the equal and killed flags that the select derives from it.
# These stay unpaired, and alive, the first signal after them, is paired and proved.
design -reset
design -copy-from original -as original original
design -copy-from mutated -as mutated mutated
equiv_make -blacklist formal/equal_unpaired.txt original mutated equiv
hierarchy -top equiv
equiv_simple
equiv_struct
equiv_induct -seq $::env(INDUCTION_DEPTH)
tee -o $::env(OUTPUT_DIR)/equiv_status.txt equiv_status
equiv_status -assert
