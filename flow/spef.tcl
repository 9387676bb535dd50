# Extraction of a routed database in a session of its own. OpenROAD's extraction rewrites the database's wires, and
# a detailed routing later in the same session then met over a million violations in its first round (runs R21h
# and R21i), so a stage that routes again reads the parasitics from this file instead.
source flow/load.tcl
read_db $out/$::env(SPEF_DB).odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$::env(SPEF_DB).spef
