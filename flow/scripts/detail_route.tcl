# ------------------------------------------------------------------
# detail_route.tcl
# Fill cells, detailed route and antenna check
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/route_changes.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "detail_route: $::env(INPUT) holds no global route"
}

# ================================================================== fill, route, antennas
# Plain fill only: the kit's decap cells break M1.b next to some cells.
# Fill placed ahead of the router is routed around and stays clean. A
# net still over the antenna ratio gets a diode where fill is taken out
# for it, and only that net is routed again (route_changes.tcl; here a
# stopped route is an error).
lassign [route_changes route $::env(REPORT_DIR) detail_route 0 {-drc_report_iter_step 5}] \
    mode antenna_rounds
puts "detail_route: $antenna_rounds antenna rounds"

report_design_area

write_db $::env(OUTPUT)
