# Abstract with fe_tent_valid moved 20 um into the block on its own layer (M4)
set abstract_edit {fe_tent_valid shift 20.0}
set abstract_fails {pins clear of obstructions}
