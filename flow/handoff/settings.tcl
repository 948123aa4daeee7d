source flow/settings.tcl

set final_db [setting_from_env HANDOFF_DB $build_dir/final.odb]
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff]
set rcx_rules $platform_dir/rcx_patterns.rules
file mkdir $handoff_dir
