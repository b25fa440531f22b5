# ------------------------------------------------------------------
# early_sinks.tcl
# Clock ECO on the routed database: a buffer ahead of each register
# that the tree clocks far earlier than the latest sink
# ------------------------------------------------------------------
#
# The tree stage leaves a few registers on a branch buffer one level
# above the leaves. On run 14 three registers of the west tap
# (u_store.write_beat_data[16], u_store.read_beat[1] and
# gen_lane[1].u_pass.held[12]) were clocked at 2.313 to 2.341 ns, the
# next earliest sink at 2.432 ns and the latest at 2.930 ns, so that they
# alone set the skew at 0.617 ns against 0.6 (the routed tree before any
# repair already read 0.611 ns). Each register whose clock arrives more
# than SKEW_TARGET before the latest clock sink (registers and SRAM
# clock pins, slow corner, extracted wires) gets an sg13g2_buf_8 of its
# own beside it, which delays its clock by the buffer's delay. A register
# is taken only when its outputs' setup slack and its inputs' hold slack
# at both corners each exceed 0.15 ns, the delay moved plus margin.
# Only the nets of the new buffers are routed.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
source $::env(FLOW_DIR)/scripts/route_changes.tcl
source $::env(FLOW_DIR)/scripts/placement_changes.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set stage      skew
set target     [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 0.55}]

proc timing_summary {file label} {
    puts $file [format "%-30s %10.3f ns" "$label setup WNS, slow" [sta::worst_slack -max -corner slow]]
    puts $file [format "%-30s %10.3f ns" "$label setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
    puts $file [format "%-30s %10.3f ns" "$label hold WNS, fast" [sta::worst_slack -min -corner fast]]
    puts $file [format "%-30s %10.3f ns" "$label hold WNS, slow" [sta::worst_slack -min -corner slow]]
}

# Clock arrivals of every register sink of clk, earliest first, with the
# latest sink (registers and SRAM clock pins) ahead of the list.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend sinks [list $pin [get_property $pin arrival_max_rise]]
    }
    return [list [useful_skew_sinks] [lsort -index 1 -real $sinks]]
}

# Least slack of a cell's pins in one direction, over both corners.
proc least_slack {cell direction property} {
    set least 100.0
    foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin $property]
        if {$slack ne "INF" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# ================================================================== parasitics
set before_spef $::env(BUILD)/${stage}_before.spef
exec env INPUT=$::env(INPUT) SPEF=$before_spef openroad -no_init -no_splash -exit \
    $::env(FLOW_DIR)/scripts/extract.tcl >$::env(BUILD)/logs/${stage}_extract.log 2>@1
scale_corners $before_spef
read_corners $before_spef

set summary [open $report_dir/$stage.txt w]
timing_summary $summary "before"
lassign [clock_sinks] latest sinks
puts $summary [format "%-30s %10.3f ns" "before latest clock sink" $latest]
puts $summary [format "%-30s %10.3f ns" "before earliest register" [lindex $sinks 0 1]]
puts $summary [format "%-30s %10.3f ns" "before skew" [expr {$latest - [lindex $sinks 0 1]}]]

# ================================================================== snapshot
set before [cell_snapshot $block]

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
estimate_parasitics -placement
read_corners $before_spef

# ================================================================== buffers
set file [open $report_dir/${stage}_sinks.txt w]
puts $file [format "# latest clock sink %.3f ns; registers earlier than %.3f ns are buffered" \
    $latest [expr {$latest - $target}]]
set buffered 0
set nets {}
foreach sink $sinks {
    lassign $sink pin arrival
    if {$arrival >= $latest - $target} {
        break
    }
    set cell  [get_cells -of_objects $pin]
    set inst  [sta::sta_to_db_inst $cell]
    set setup [least_slack $cell output slack_max]
    set hold  [least_slack $cell input slack_min]
    if {$setup < 0.15 || $hold < 0.15 || [$inst isDoNotTouch]} {
        puts $file [format "%-60s clock %.3f  output setup %.3f  input hold %.3f  not buffered" \
            [get_full_name $pin] $arrival $setup $hold]
        continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    lassign [$inst getLocation] x y
    incr buffered
    set name clk_skew_early_sink_$buffered
    # With a single load pin the resizer picks the new net's name itself,
    # so the new net is read back from the register's clock pin.
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [get_full_name $pin]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    set new_net [$iterm getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
        error "early_sinks: no buffer ahead of [get_full_name $pin]"
    }
    $new_net setSigType CLOCK
    dict set nets [$net getName] $net
    dict set nets [$new_net getName] $new_net
    puts $file [format "%-60s clock %.3f  output setup %.3f  input hold %.3f  buffered by %s" \
        [get_full_name $pin] $arrival $setup $hold $name]
}
puts $file "# $buffered registers buffered"
close $file
puts "early_sinks: $buffered registers buffered"
if {$buffered > 0} {
    estimate_parasitics -placement
    read_corners $before_spef
}

# ================================================================== legalisation
# Only the new buffers move.
legalise_changes $block $before
global_connect
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# The clock nets that lost or gained a pin are routed again; every other
# net keeps its routed wire.
set taken_up 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken_up
    }
}

# ================================================================== detailed route
lassign [route_changes $stage $report_dir early_sinks] fallback_mode antenna_rounds

# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT)

# ================================================================== reports
extract_corners $::env(BUILD)/${stage}_after.spef
timing_summary $summary "after"
lassign [clock_sinks] latest sinks
puts $summary [format "%-30s %10.3f ns" "after latest clock sink" $latest]
puts $summary [format "%-30s %10.3f ns" "after earliest register" [lindex $sinks 0 1]]
puts $summary [format "%-30s %10.3f ns" "after skew" [expr {$latest - [lindex $sinks 0 1]}]]
puts $summary [format "%-30s %10d" "registers buffered" $buffered]
puts $summary [format "%-30s %10d" "nets routed again" $taken_up]
puts $summary [format "%-30s %10d" "antenna rounds" $antenna_rounds]
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_timing.txt
puts [exec cat $report_dir/$stage.txt]
