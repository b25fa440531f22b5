# ------------------------------------------------------------------
# trunk_report.tcl
# The clock trunk's wires, arrivals and slews on a routed database
# ------------------------------------------------------------------

# OpenROAD passes no arguments to its script, so the settings come from
# the environment.
#   DATABASE=routed.odb SPEF=routed_slow.spef [OUT=FILE]
#   openroad -exit scripts/trunk_report.tcl
# SPEF=global_route reads a globally routed database with the global
# router's parasitics instead. REGISTERS="NAME ..." also gives the clock
# arrival and tap of each named register.
# The trunk is every net driven by clk_root, clk_trunk_* and clk_hub_*
# (flow/scripts/cts.tcl). For each it gives the non-default rule, the
# routed length on each layer, the arrival and slew at the slow corner
# at the driver and at each load, and the worst arrival and slew at the
# tap buffers' inputs, where the trees below the taps begin, and the
# clock arrival at the register clock pins of each unit (each seed lane
# apart) and of each tap's sinks. It compares
# a database routed with the trunk's rule against one routed without
# it; the flow does not use this script.
foreach name {DATABASE SPEF FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trunk_report: set $name"
        exit 2
    }
}
foreach name {DATABASE SPEF} {
    if {$name eq "SPEF" && $::env(SPEF) eq "global_route"} {
        continue
    }
    if {![file exists $::env($name)]} {
        puts "trunk_report: no file $::env($name)"
        exit 2
    }
}

read_db $::env(DATABASE)
source [file join [file dirname [info script]] slow_timing.tcl]
read_slow_timing
if {$::env(SPEF) eq "global_route"} {
    if {![grt::have_routes]} {
        puts "trunk_report: $::env(DATABASE) holds no global route"
        exit 2
    }
    estimate_parasitics -global_routing
} else {
    read_spef $::env(SPEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Routed length by layer from the net's wire (segments between points).
proc layer_lengths {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $last] == 2} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
            set last [lrange $point 0 1]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set last {}
            catch {set layer [[$decoder getLayer] getName]}
        }
    }
    return $lengths
}

proc pin_figures {name} {
    set pin [get_pins $name]
    return [format "%6.3f ns %6.3f ns" [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

puts $out [format "%-26s %-12s %-44s %s" net rule "routed um by layer" "driver output / loads: arrival, slew (slow)"]
set tap_arrival 0.0
set tap_slew    0.0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^clk_(root|trunk_|hub_)} [[$driver getInst] getName]]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set lengths {}
    dict for {layer length} [layer_lengths $net] {
        lappend lengths [format "%s %.0f" $layer $length]
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    puts $out [format "%-26s %-12s %-44s %s" [$net getName] $rule [join $lengths ", "] "$driver_name [pin_figures $driver_name]"]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        puts $out [format "%-83s %s" "" "$load [pin_figures $load]"]
        if {[string match clk_tap_* [[$iterm getInst] getName]]} {
            set pin [get_pins $load]
            set tap_arrival [expr {max($tap_arrival, [get_property $pin arrival_max_rise])}]
            set tap_slew    [expr {max($tap_slew, [get_property $pin slew_max_rise])}]
        }
    }
}
puts $out [format "worst tap input: arrival %.3f ns, slew %.3f ns (slow corner)" $tap_arrival $tap_slew]

# ================================================================== arrivals by unit and by tap
# A register's unit is its seed lane (gen_lane[N]) or its first level of
# hierarchy; its tap is the tap buffer found by walking its clock net's
# drivers up the tree, through each gate's CLK and each buffer's A.
proc tap_of {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[string match clk_tap_* [$inst getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

proc add_arrival {table key arrival} {
    upvar $table figures
    if {![info exists figures($key)]} {
        set figures($key) [list 0 0.0 $arrival $arrival]
    }
    lassign $figures($key) count sum low high
    set figures($key) [list [incr count] [expr {$sum + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}

foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    set name [get_full_name $pin]
    if {[regexp {^gen_lane\[([0-9]+)\]} $name -> lane]} {
        set unit "lane $lane"
    } else {
        set unit [lindex [split $name "./"] 0]
    }
    add_arrival by_unit $unit $arrival
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    add_arrival by_tap [tap_of [$inst findITerm [get_property $pin lib_pin_name]]] $arrival
}

if {[info exists ::env(REGISTERS)]} {
    puts $out ""
    puts $out [format "%-56s %9s  %s" register arrival tap]
    foreach name $::env(REGISTERS) {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            puts $out [format "%-56s %9s  %s" $name "not found" ""]
            continue
        }
        set pin [get_pins -of_objects $cell -filter "is_clock==1"]
        set inst [sta::sta_to_db_inst $cell]
        set tap [tap_of [$inst findITerm [get_property $pin lib_pin_name]]]
        puts $out [format "%-56s %9.3f  %s" $name [get_property $pin arrival_max_rise] $tap]
    }
}

foreach {title table} {unit by_unit tap by_tap} {
    puts $out ""
    puts $out [format "%-24s %7s %9s %9s %9s" "clock pins by $title" count earliest mean latest]
    foreach key [lsort -dictionary [array names $table]] {
        lassign [set ${table}($key)] count sum low high
        puts $out [format "%-24s %7d %9.3f %9.3f %9.3f" $key $count $low [expr {$sum / $count}] $high]
    }
}
if {$out ne "stdout"} {
    close $out
    puts [exec cat $::env(OUT)]
}
