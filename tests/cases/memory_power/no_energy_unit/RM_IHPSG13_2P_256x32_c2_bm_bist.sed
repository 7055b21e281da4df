/capacitive_load_unit/d
