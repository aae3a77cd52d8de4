# Placed level as DEF

read_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
