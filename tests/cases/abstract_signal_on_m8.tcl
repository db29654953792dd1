# Abstract with the shape of dec_valid put on M8, which carries power
set abstract_edit {dec_valid layer M8}
set abstract_fails {signal pins on M2 to M7}
