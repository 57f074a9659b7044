source flow/top/settings.tcl
set_thread_count $top_threads

# Extraction in a session of its own: it rewrites every wire of the block
# in its own order and drops the router's patches, and the detailed router
# read wires so rewritten with more than 10,000 false violations of each
# kind. The database is therefore never written after an extraction.
set source_db $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
read_db $source_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
