source flow/common/liberty.tcl
source flow/top/macro_liberty.tcl

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $build_dir/$::env(EXTRACT_STAGE).odb

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the wires that it measures, so this session writes the SPEF only and
# the ECO reads the router's database afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/$::env(EXTRACT_STAGE).spef
