# ------------------------------------------------------------------
# check_model.tcl
# Abstract and timing models read into a test top
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/port_timing.tcl

set views $::env(VIEWS)
set work  $::env(VIEWS_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow typ fast}

set_thread_count $::env(THREADS)

# ================================================================== ports of the netlist
# Every port as the netlist declares it, with its bus range.
set declarations {}
set netlist [open $views/ztf_engine.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    error "check_model: no port declarations in $views/ztf_engine.v"
}

set bits 0
foreach declaration $declarations {
    lassign $declaration direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        incr bits [expr {abs($high - $low) + 1}]
    } else {
        incr bits
    }
}

# ================================================================== abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $views/ztf_engine.lef

set master [[ord::get_db] findMaster ztf_engine]
if {$master eq "NULL"} {
    error "check_model: no macro ztf_engine in $views/ztf_engine.lef"
}

set signal_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "TopMetal1"} {
            error "check_model: supply pin $name on '$layers', expected TopMetal1"
        }
        continue
    }
    if {[llength $layers] != 1 || [lindex $layers 0] ni {Metal2 Metal3}} {
        error "check_model: signal pin $name on '$layers', expected Metal2 or Metal3"
    }
    incr signal_pins
}
if {$signal_pins != $bits} {
    error "check_model: the abstract has $signal_pins signal pins and the netlist $bits port bits"
}

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
if {$obstructed ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]} {
    error "check_model: obstructions on '$obstructed', expected Metal1 to Metal5"
}
puts [format "check_model: abstract %.2f x %.2f um, %d signal pins, obstructions on %s" \
          [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins $obstructed]

# ================================================================== timing models
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/ztf_engine_$corner.lib
}

# ================================================================== test top
# One instance of the block, every port taken straight to a top port of
# the same name.
set wrapper $work/ztf_engine_wrapper.v
set out [open $wrapper w]
set names {}
foreach declaration $declarations {
    lappend names [lindex $declaration 2]
}
puts $out "module ztf_engine_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $out "  $direction [string trim "$range $name"];"
}
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
puts $out "  ztf_engine block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ztf_engine_wrapper
read_sdc $work/ztf_engine_ports.sdc
set_propagated_clock [all_clocks]

# ================================================================== port timing
set ports [budgeted_ports $work/ztf_engine_ports.sdc]
write_port_slacks $ports $corners $work/model_ports.txt
puts "check_model: [dict size $ports] budgeted ports timed through the models at [join $corners {, }]"

# ================================================================== pin access
# The block is placed in the test top with a margin all round, the top's
# ports are placed on its edges and every net is routed to the block's
# pins. The abstract fails when a net stays open or a violation is left.
set margin_x 120.00
set margin_y 120.12
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set die_x  [expr {$width + 2 * $margin_x}]
set die_y  [expr {$height + 2 * $margin_y}]

read_lef $platform_dir/lef/sg13g2_stdcell.lef
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 20 20 [expr {$die_x - 20}] [expr {$die_y - 20}]] \
    -site CoreSite
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set inst [[ord::get_db_block] findInst block]
$inst setOrigin [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$inst setPlacementStatus FIRM
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5

global_route
detailed_route -output_drc $work/pin_access_drc.rpt

set open 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getITerms]] && [llength [$net getBTerms]] && [$net getWire] eq "NULL"} {
        incr open
    }
}
if {$open || [file size $work/pin_access_drc.rpt] > 0} {
    error "check_model: test top routed with $open open nets and violations in $work/pin_access_drc.rpt"
}
puts "check_model: every net of the test top routed to the block's pins without violation"
