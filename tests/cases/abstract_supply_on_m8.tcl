# Abstract with the straps of VDD put on M8 in place of M9
set abstract_edit {VDD layer M8}
set abstract_fails {supply pins on M9}
