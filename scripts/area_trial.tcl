# ------------------------------------------------------------------
# area_trial.tcl
# Trial on a placed database: shared tie cells, smaller reset leaves,
# smaller clock tree buffers
# ------------------------------------------------------------------

# OpenROAD passes no arguments to its script, so the settings come from
# the environment:
#   FLOW_DIR=flow THREADS=3 SDC_FILE=flow/constraints/ztf_engine.sdc
#   INPUT=placed.odb OUTPUT=trial.odb TIES=1 LEAVES=1 [CLOCK=1]
#   openroad -no_init -exit scripts/area_trial.tcl
# CLOCK=1 reads a database with a clock tree (cts.odb): every clock tree
# buffer (clkbuf_*) that is an sg13g2_buf_16 becomes an sg13g2_buf_8,
# and goes back to sg13g2_buf_16 where its output slew at the slow
# corner would pass the tree's worst clock pin slew before the change;
# the clock pins' slew, insertion and skew are reported before and after.
# The ties are first split one a pin, as the tree stage splits them, and
# then shared (flow/scripts/share_ties.tcl); the reset tree's leaf
# buffers go from sg13g2_buf_8 to sg13g2_buf_4. The cells are then
# legalized, and setup, hold, the electrical limits and the recovery of
# the reset pins are reported. scripts/area_breakdown.tcl then reads the
# area of both databases. The flow does not use this script.
foreach name {FLOW_DIR INPUT OUTPUT TIES LEAVES SDC_FILE THREADS} {
    if {![info exists ::env($name)]} {
        puts "area_trial: set $name"
        exit 2
    }
}
source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $::env(INPUT)
load_constraints
source $::env(FLOW_DIR)/scripts/share_ties.tcl
set block [ord::get_db_block]

proc count_master {pattern} {
    set n 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr n
        }
    }
    return $n
}

proc summary {label} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    estimate_parasitics -placement
    puts [format "%s: tie cells %d, setup worst slack %.3f ns (slow), hold worst slack %.3f ns" $label \
        [count_master sg13g2_tie*] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

set clock_trial [expr {[info exists ::env(CLOCK)] && $::env(CLOCK)}]
if {$clock_trial} {
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
}

# Worst slew, latest and earliest arrival over the clock pins of clk's
# registers, slow corner.
proc clock_figures {} {
    set slew 0.0
    set late 0.0
    set early 100.0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set slew  [expr {max($slew, [get_property $pin slew_max])}]
        set arrival [get_property $pin arrival_max_rise]
        set late  [expr {max($late, $arrival)}]
        set early [expr {min($early, $arrival)}]
    }
    return [list $slew $late $early]
}

summary before
if {$clock_trial} {
    lassign [clock_figures] slew late early
    puts [format "clock before: worst pin slew %.3f ns, insertion %.3f ns, skew %.3f ns (registers, slow)" \
        $slew $late [expr {$late - $early}]]
    set buf_8  [[ord::get_db] findMaster sg13g2_buf_8]
    set buf_16 [[ord::get_db] findMaster sg13g2_buf_16]
    set swapped {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
            $inst swapMaster $buf_8
            lappend swapped $inst
        }
    }
    estimate_parasitics -placement
    set restored 0
    foreach inst $swapped {
        set out [get_pins [$inst getName]/X]
        if {[get_property $out slew_max] > $slew} {
            $inst swapMaster $buf_16
            incr restored
        }
    }
    estimate_parasitics -placement
    puts "clock tree: [expr {[llength $swapped] - $restored}] of [llength $swapped] buffers from sg13g2_buf_16 to sg13g2_buf_8, $restored kept"
    lassign [clock_figures] slew late early
    puts [format "clock after: worst pin slew %.3f ns, insertion %.3f ns, skew %.3f ns (registers, slow)" \
        $slew $late [expr {$late - $early}]]
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
puts "after repair_tie_fanout: tie cells [count_master sg13g2_tie*]"
if {$::env(TIES)} {
    share_ties 20 8
}
if {$::env(LEAVES)} {
    set swapped 0
    set buf_4 [[ord::get_db] findMaster sg13g2_buf_4]
    foreach inst [$block getInsts] {
        if {[string match reset_tree_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
            $inst swapMaster $buf_4
            incr swapped
        }
    }
    puts "reset tree: $swapped leaf buffers from sg13g2_buf_8 to sg13g2_buf_4"
}
detailed_placement
check_placement
summary after
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */RESET_B] -digits 3 \
    -format end -group_path_count 3
write_db $::env(OUTPUT)
