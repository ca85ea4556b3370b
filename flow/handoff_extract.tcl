read_db $::env(HANDOFF_ODB)

# ASAP7's extraction rules hold one model, so every corner gets the same parasitics
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
