# ------------------------------------------------------------------
# mode_sdc.tcl
# Hand-off SDC of one mode
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl

set views $::env(VIEWS)
set mode  $::env(MODE)

# The port budgets refer to the register nearest the mean clock arrival,
# which is found on the extracted tree, so the SPEF is read first.
load_stage $::env(INPUT)
read_corners $views/ztf_engine.spef
set ::clock_tree_built 1
load_constraints $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $views/ztf_engine_$mode.sdc
