# ------------------------------------------------------------------
# check_block.tcl
# Netlist and SPEF timed against the model, one corner
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/port_timing.tcl

set views  $::env(VIEWS)
set work   $::env(VIEWS_WORK)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The model and the block are timed under the same terms, so what is
# left is the model's own error, mostly in its clock-to-output tables.
# 10 ps is a fifth of the hold uncertainty.
set tolerance 0.010

set_thread_count $::env(THREADS)
define_corners $corner

# ================================================================== netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
read_verilog $views/ztf_engine.v
link_design ztf_engine

# ================================================================== parasitics
# Every driver with a load must take its parasitics from the SPEF. A net
# that the SPEF misses would be timed with no wire at all. Drivers
# without a load (clock tree dummy loads, unused SRAM outputs, unread
# inputs) have no routed net.
read_spef $views/ztf_engine_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    error "check_block: no annotation count in the report"
}

set missing {}
foreach name [lrange $annotation 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing $name
        continue
    }
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend missing $name
    }
}
puts "check_block: $unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing]} {
    error "check_block: no parasitics from $views/ztf_engine_$corner.spef for [lrange $missing 0 9]"
}

# ================================================================== port timing
read_sdc $work/ztf_engine_ports.sdc
set_propagated_clock [all_clocks]

set ports [budgeted_ports $work/ztf_engine_ports.sdc]
write_port_slacks $ports $corner $work/block_ports_$corner.txt

# ================================================================== comparison
proc read_slacks {file corner} {
    set slacks {}
    set source [open $file r]
    foreach line [split [read $source] \n] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 4} {
            error "check_block: unreadable line in $file: $line"
        }
        lassign $line line_corner port check slack
        if {$line_corner eq $corner} {
            dict set slacks "$port $check" $slack
        }
    }
    close $source
    return $slacks
}

set model [read_slacks $work/model_ports.txt $corner]
set block [read_slacks $work/block_ports_$corner.txt $corner]

set failures 0
set worst {}
dict for {key block_slack} $block {
    lassign $key port check
    if {![dict exists $model $key]} {
        puts "check_block: $corner $port $check is timed in the block but not through the model"
        incr failures
        continue
    }
    set difference [expr {[dict get $model $key] - $block_slack}]
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $port $block_slack [dict get $model $key]]
    }
    if {abs($difference) > $tolerance} {
        incr failures
    }
}
dict for {key model_slack} $model {
    if {![dict exists $block $key]} {
        puts "check_block: $corner $key is timed through the model but not in the block"
        incr failures
    }
}

set report [open $work/compare_$corner.txt w]
puts $report [format "%-6s %-11s %-18s %10s %10s %10s" corner check port block model difference]
foreach check {setup hold output_max output_min} {
    if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] difference port block_slack model_slack
        puts $report [format "%-6s %-11s %-18s %10.4f %10.4f %+10.4f" $corner $check $port $block_slack $model_slack $difference]
    }
}
puts $report [format "%d port checks compared, %d outside %.3f ns or unmatched" [dict size $block] $failures $tolerance]
close $report
puts [exec cat $work/compare_$corner.txt]

if {$failures} {
    exit 1
}
