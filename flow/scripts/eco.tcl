# ------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
source $::env(FLOW_DIR)/scripts/regions.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
source $::env(FLOW_DIR)/scripts/route_changes.tcl
source $::env(FLOW_DIR)/scripts/placement_changes.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set stage $::env(ECO_NAME)

# ================================================================== parasitics
# The repair reads the extracted parasitics. A net that the repair
# changes is estimated from its global route until it is extracted again.
# Each corner reads the extraction as sign-off does (load.tcl).
proc extract_and_read {spef} {
    extract_corners $spef
}

proc timing_summary {file label} {
    puts $file [format "%-30s %10.3f ns" "$label setup WNS, slow" [sta::worst_slack -max -corner slow]]
    puts $file [format "%-30s %10.3f ns" "$label setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
    puts $file [format "%-30s %10.3f ns" "$label hold WNS, fast" [sta::worst_slack -min -corner fast]]
    puts $file [format "%-30s %10.3f ns" "$label hold TNS, fast" [sta::total_negative_slack -min -corner fast]]
    puts $file [format "%-30s %10.3f ns" "$label hold WNS, slow" [sta::worst_slack -min -corner slow]]
}

set before_spef $::env(BUILD)/${stage}_before.spef
exec env INPUT=$::env(INPUT) SPEF=$before_spef openroad -no_init -no_splash -exit \
    $::env(FLOW_DIR)/scripts/extract.tcl >$::env(BUILD)/logs/${stage}_extract.log 2>@1
scale_corners $before_spef
read_corners $before_spef
set summary [open $report_dir/$stage.txt w]
timing_summary $summary "before"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_before_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/${stage}_before_timing.txt

# ================================================================== snapshot
# Every cell's master and place before the repair. Only cells that the
# repair adds or resizes may move, and only their nets are routed again.
set before [cell_snapshot $block]

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental

# Nets that the repair changes are estimated from placement. Estimates
# from the global route stop the repair here with GRT-0229 (an edge usage
# of 65535 on a routed database).
estimate_parasitics -placement
read_corners $before_spef

# ================================================================== repair
# The wrappers' hold cells are released, because buffering stops at a
# net that feeds a dont_touch cell, and held again afterwards. Buffer
# removal is off, so none of them can go; any that the repair resizes is
# counted in the report. scan_en and test_mode stay free, so that the
# shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The func constraints take hold off the scan inputs, which the shift
# mode times from the tester's edge. They get the shift mode's minimum
# input delay here, so that hold repair reaches the first flop of each
# chain (the shift mode's reference pin input delays cannot be read in
# on top of the func ones).
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports {scan_in[7]}]

set hold_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set hold_cells [$inst getName] [[$inst getMaster] getName]
        $inst setDoNotTouch 0
    }
}

# A port that meets logic gets its buffer here too; on a database whose
# placement stage buffered the ports this finds none.
set port_buffers [buffer_unbuffered_ports ${stage}_port_buffer]
# New cells and nets leave the parasitics inconsistent (EST-0104 at the
# next buffer insertion), so the estimate and the extraction are read
# again; the new nets keep the estimate.
if {$port_buffers > 0} {
    estimate_parasitics -placement
    read_corners $before_spef
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.03}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
set percent      [expr {[info exists ::env(ECO_BUFFER_PERCENT)] ? $::env(ECO_BUFFER_PERCENT) : 2}]

# Registers that launch failing paths are clocked earlier where their
# own inputs allow it (useful_skew.tcl). The 133 MHz rounds do this; the
# ECO revision keeps the frozen clock tree. The skew budget keeps 0.1 ns
# of the 0.6 ns skew limit for the rounds' routing.
# The same rounds give a clock sink far from its leaf buffer a buffer
# of its own (far_sink_buffers, useful_skew.tcl).
set skew_moves 0
set far_sinks 0
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
    set far_sinks [far_sink_buffers $report_dir/${stage}_far_sinks.txt 0.185 3.0 clk_${stage}]
    puts "eco: $far_sinks far clock sinks buffered"
    if {$far_sinks > 0} {
        estimate_parasitics -placement
        read_corners $before_spef
    }
    set skew_moves [useful_skew $report_dir/${stage}_useful_skew.txt $setup_margin 0.5 50]
    puts "eco: $skew_moves registers clocked earlier"
    if {$skew_moves > 0} {
        estimate_parasitics -placement
        read_corners $before_spef
    }
}

# A net that the router takes round an SRAM is far longer than its
# Steiner tree, so the repair, which plans buffers on that tree, leaves
# its weak driver on the long wire. Every logic cell whose output misses
# the slew or capacitance limit on the extracted wire gets a strong
# buffer beside it first.
set violators $report_dir/${stage}_violators.txt
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)}]

# In the second round every wire is the routed one, so any net slower
# than 0.75 ns at the slow corner gets the strong buffer too. A nand2_2
# on 388 fF (1.9 ns) set the worst path after the first round, within
# the cell's own limits and with no larger size to take.
report_check_types -max_slew -max_capacitance -violators -corner slow > $violators
set slow_pins {}
if {$sizing_only} {
    set_max_transition 0.75 [current_design]
    report_check_types -max_slew -violators -corner slow > $report_dir/${stage}_slow_pins.txt
    foreach line [split [exec cat $report_dir/${stage}_slow_pins.txt] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]
            && [get_property [sta::find_pin $pin_name] slack_max] < 0.3} {
            lappend slow_pins $line
        }
    }
    # A pin slower than 0.5 ns on a path within 0.1 ns of failing gets
    # one too. At 7.246 ns, on a database one round past run 12's third,
    # sizing alone stopped at -0.113 ns with an o21ai_1 driving 36 fF of
    # routed wire (0.57 ns slew, 0.51 ns delay) on the worst path.
    set_max_transition 0.5 [current_design]
    report_check_types -max_slew -violators -corner slow > $report_dir/${stage}_slow_pins_critical.txt
    foreach line [split [exec cat $report_dir/${stage}_slow_pins_critical.txt] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]
            && [get_property [sta::find_pin $pin_name] slack_max] < 0.1} {
            lappend slow_pins $line
        }
    }
    set_max_transition 100.0 [current_design]

    # This round's own routing moves a few loads over the kit's limits
    # again (run 11: three pins at 2.56 ns against 2.507, three at 318 fF
    # against 300), so here every pin within 10% of a limit is mended,
    # whatever its slack.
    set_max_transition 2.25 [current_design]
    set_max_capacitance 0.27 [current_design]
    report_check_types -max_slew -max_capacitance -violators -corner slow \
        > $report_dir/${stage}_near_limit.txt
    foreach line [split [exec cat $report_dir/${stage}_near_limit.txt] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line]} {
            lappend slow_pins $line
        }
    }
    set_max_transition 100.0 [current_design]
    set_max_capacitance 100.0 [current_design]
}
set detour_prefix [expr {$stage eq "eco" ? "eco_detour" : "${stage}_detour"}]
set detour_buffers 0
set detour_resized 0
set detour_pins {}
set detour_weak {}
# Below the kit's limits only a pin near a setup miss is mended.
foreach line [concat [split [exec cat $violators] "\n"] $slow_pins] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    # A slow input pin (an SRAM data pin at the end of a long wire) is
    # mended at its net's driver.
    if {![$iterm isOutputSignal]} {
        set iterm [[$iterm getNet] getFirstOutput]
        if {$iterm eq "NULL"} {
            continue
        }
    }
    set driver_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $detour_pins $driver_name]} {
        continue
    }
    dict set detour_pins $driver_name 1
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$net getSigType] ne "SIGNAL" || [$inst isDoNotTouch]} {
        continue
    }
    # The placement stage's fanout buffers are mostly the smallest size,
    # which was enough on the Steiner estimate but not on the routed wire.
    # They are resized after the loop: a resize marks its net's parasitics
    # stale, and the next insert_buffer then stops with EST-0104 (run 14's
    # second round).
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
        lappend detour_weak $inst
        continue
    }
    if {[string match sg13g2_buf_* $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -location [list [regions_micron $x] [regions_micron $y]] \
        -buffer_name ${detour_prefix}_$detour_buffers -net_name ${detour_prefix}_net_$detour_buffers
    incr detour_buffers
}
foreach inst $detour_weak {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr detour_resized
}
if {$detour_resized > 0} {
    estimate_parasitics -placement
    read_corners $before_spef
}
puts "eco: $detour_buffers strong buffers on long routed nets, $detour_resized buffers made strong"

# Sizing comes first, while every net but the new buffers' still reads
# its extracted wire. Buffers planned on the Steiner estimate, which knows
# nothing of the detours round the SRAMs, then come no weaker than
# sg13g2_buf_4: a buf_1 from this repair drove 303 fF of routed wire.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
    -skip_buffering -repair_tns 100
# The delay cells are buffers to the resizer too, and it took them for
# fanout buffers once the weak buffers were barred (2.4 ns each), so they
# are barred until the hold repair.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers

# A second round on the routed result of the first only sizes and adds
# strong buffers, which need no estimate of the new wire.
if {!$sizing_only} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
        -repair_tns 100 -max_buffer_percent $percent
}
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -max_buffer_percent $percent
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set hold_resized 0
dict for {name master} $hold_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: hold cell $name was removed"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr hold_resized
    }
    $inst setDoNotTouch 1
}

# ================================================================== legalisation
set changed [legalise_changes $block $before]
global_connect

# Nets on a new, resized or moved cell, and the clock nets of registers
# clocked earlier, get a new global route, and only their wires are taken
# up: every other net keeps its routed wire, so that the repair's timing
# holds after routing. (Until run 12 every net was routed again: the
# stage extracted its input in the same session, and the router then
# stopped on the rewritten wires with DRT-1010. Routing all nets again
# moved paths by up to 0.35 ns and took up to three antenna rounds.)
# Global routing already takes up the changed nets' wires, so the count
# below is mostly zero; it stays as a guard.
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
foreach name $::useful_skew_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
set changed_nets [dict size $nets]
puts "eco: [llength $changed] cells added or resized, $changed_nets nets on them"

global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
if {$route_mode eq "all"} {
    set taken_up [destroy_wires [$block getNets]]
} else {
    set taken_up [destroy_wires [dict values $nets]]
}
puts "eco: wires of $taken_up nets taken up ($route_mode)"

# ================================================================== detailed route
lassign [route_changes $stage $report_dir eco 1] fallback_mode antenna_rounds
if {$fallback_mode ne ""} {
    set route_mode $fallback_mode
}

# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT)

# ================================================================== reports
extract_and_read $::env(BUILD)/${stage}_after.spef
timing_summary $summary "after"
puts $summary [format "%-30s %10d" "cells added or resized" [llength $changed]]
puts $summary [format "%-30s %10d" "strong buffers, long nets" $detour_buffers]
puts $summary [format "%-30s %10d" "buffers made strong" $detour_resized]
puts $summary [format "%-30s %10d" "nets on changed cells" $changed_nets]
puts $summary [format "%-30s %10d" "hold cells resized" $hold_resized]
puts $summary [format "%-30s %10d" "port buffers added" $port_buffers]
puts $summary [format "%-30s %10d" "registers clocked earlier" $skew_moves]
puts $summary [format "%-30s %10d" "far clock sinks buffered" $far_sinks]
puts $summary [format "%-30s %10s" "nets routed again" "$taken_up ($route_mode)"]
puts $summary [format "%-30s %10d" "antenna rounds" $antenna_rounds]
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${stage}_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_timing.txt
puts [exec cat $report_dir/$stage.txt]
report_design_area
