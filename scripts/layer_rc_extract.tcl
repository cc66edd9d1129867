# The layout tool's own extraction of a routed database with the kit's
# rules, for scripts/layer_rc

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(LAYER_RC_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYER_RC_LAYOUT_SPEF)
puts "layer_rc_extract: wrote $::env(LAYER_RC_LAYOUT_SPEF)"
