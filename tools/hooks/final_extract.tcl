# ASAP7 has one set of extraction rules, so one SPEF serves every corner. A
# layout with router markers is still extracted (-allow_connection_faults),
# so that its timing can be read; the routing check judges the markers.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
