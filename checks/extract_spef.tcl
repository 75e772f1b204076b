# Nominal parasitics of a routed database, as the layout flow extracts them, into CHECK_SPEF

read_db $::env(CHECK_ODB)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    -allow_connection_faults
write_spef $::env(CHECK_SPEF)
