read_db $::env(PARASITICS_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
