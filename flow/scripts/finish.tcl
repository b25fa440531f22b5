# ------------------------------------------------------------------
# finish.tcl
# Final database, views and extracted timing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set final $::env(BUILD)/6_final

# ================================================================== final views
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db  $final.odb
write_def $final.def
write_verilog $final.v

# ================================================================== extraction
# The nominal SPEF is the one that sign-off and the views read; each
# corner reads it with sign-off's capacitance scale (load.tcl).
extract_corners $final.spef

# ================================================================== timing
proc timing_summary {file label} {
    puts $file [format "%-34s %10.3f ns" "$label setup WNS, slow" [sta::worst_slack -max -corner slow]]
    puts $file [format "%-34s %10.3f ns" "$label setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
    puts $file [format "%-34s %10.3f ns" "$label hold WNS, fast" [sta::worst_slack -min -corner fast]]
    puts $file [format "%-34s %10.3f ns" "$label hold TNS, fast" [sta::total_negative_slack -min -corner fast]]
    puts $file [format "%-34s %10.3f ns" "$label hold WNS, slow" [sta::worst_slack -min -corner slow]]
}

set summary [open $::env(REPORT_DIR)/final.txt w]
set report  $::env(REPORT_DIR)/final_timing.txt

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set period [expr {[info exists ::env(ZTF_CLK_PERIOD)] ? $::env(ZTF_CLK_PERIOD) : 7.519}]
timing_summary $summary "$period ns"

# The ECO revision's period is read from the environment by the SDC.
if {$period != 7.246} {
    set ::env(ZTF_CLK_PERIOD) 7.246
    load_constraints
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $::env(REPORT_DIR)/final_timing_7246.txt
    timing_summary $summary "7.246 ns"
    unset ::env(ZTF_CLK_PERIOD)
}

close $summary
puts [exec cat $::env(REPORT_DIR)/final.txt]
report_design_area
