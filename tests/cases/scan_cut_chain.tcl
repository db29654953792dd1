# Chain 2 with its 500th flop bypassed, for the scan shift check's failing case
set scan_cut_chain 2
set scan_cut_place 500
