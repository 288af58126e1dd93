# Floorplan check input: the placed design with one issue pin moved from the west edge to the north edge.
read_db $::env(DFU_PLACED_ODB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {iss_data[5]} -layer M5 -location [list 20.0 [expr {[$die yMax] / 1000.0 - 0.12}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
write_db $::env(DFU_DAMAGED_ODB)
