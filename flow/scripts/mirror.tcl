source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/legalized.odb

# Mirroring runs in a session of its own. After the repairs in the same session it gave a different placement in each
# of four runs on equal input (run r16), and in a session that starts from the database it repeats exactly.
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/placed.odb
