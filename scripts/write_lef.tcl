# Abstract view of a final database, for the chip's floorplan and router
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
