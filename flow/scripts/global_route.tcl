# ------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its parasitics, antenna repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/hold_cells.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_power_grid -net VDD
check_power_grid -net VSS

# ================================================================== layers
# Metal2 holds the cells' pin access and Metal3 the pin channels, so
# both are derated more than the upper layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# ================================================================== global route
# The clock trunk's non-default rule is taken off here. With it, the
# router dropped the rule on congested tap nets and its next incremental
# route stopped with GRT-0183 (heap underflow). Keeping a rule on the
# seven trunk nets alone (Metal2 to Metal5, twice the width and spacing)
# routed clean and evened the trunk (tap arrival spread 0.069 ns against
# 0.160 ns), but in run 17 the lanes' leaf arrivals moved against the
# lane-to-lane paths and the engine ended its third repair round at
# -0.019 ns setup against +0.108 ns without the rule
# (runs/route_run17.rst), so the trunk is routed without one.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# ================================================================== repair
# Timing is repaired once more on the global route's parasitics, which
# see the detours around the macro halos that the placement estimate
# misses. repair_design and hold repair are left out here: on these
# parasitics each legalised the whole block after every buffer (one a
# minute to one in two minutes, with 245 hold endpoints to mend), so
# hold is repaired after the tree only. scan_en and test_mode stay
# free, and the wrappers' hold cells are released for the repair and
# must come out unchanged.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set hold_cells [release_hold_cells $block]

repair_timing -setup -setup_margin 0.05 -skip_last_gasp -repair_tns 50 -max_iterations 600

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
global_connect

hold_cells_again $block $hold_cells global_route
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ================================================================== antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORT_DIR)/grt_antennas.txt

# ================================================================== reports
estimate_parasitics -global_routing

set report $::env(REPORT_DIR)/grt_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

set summary [open $::env(REPORT_DIR)/grt.txt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS, fast" [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10.3f ns" "hold TNS, fast" [sta::total_negative_slack -min -corner fast]]
close $summary
puts [exec cat $::env(REPORT_DIR)/grt.txt]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(REPORT_DIR)/route.guide
write_db $::env(OUTPUT)
