source flow/settings.tcl
set_thread_count 10
read_db $::env(EXTRACT_DB)

# A session of its own, since extraction drops the router's patches from the database that it reads.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
