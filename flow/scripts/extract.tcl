# ------------------------------------------------------------------
# extract.tcl
# Extraction of a routed database in a session of its own
# ------------------------------------------------------------------
#
# Extraction rewrites the routed wires in memory, and the detailed
# router then stops on them (DRT-1010, non-orthogonal wire, at the
# off-grid jogs of SRAM and block pins). The repair stage, which routes
# its changed nets on top of the kept wires, therefore reads the
# extraction of its input from this session.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl

load_stage $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
