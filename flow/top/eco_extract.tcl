# Extraction of the routed top for the ECO stage
# A session of its own, so that the ECO session holds only the SPEF that this
# writes and the placement estimates beneath it.

set build $::env(TOP_BUILD)
read_db $build/8_route.odb
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/route.spef
