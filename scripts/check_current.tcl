# ------------------------------------------------------------------
# check_current.tcl
# Supply grid currents against the kit's DC limits
# ------------------------------------------------------------------

# Sign-off solves the grid but does not judge current density, so this
# reads its segment currents (IR/NET.current.csv, in A) and holds every
# wire, via array and feed point to DCCURRENTDENSITY of the technology
# LEF (mA per um of width, or per cut).
#   DATABASE=X.odb IR=DIR [TECH_LEF=X.lef] openroad -exit scripts/check_current.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting DATABASE ""]
set ir_dir   [setting IR ""]
set tech_lef [setting TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set nets     {VDD VSS}

# The chip's straps are not in the database, so their width is the one
# the feed points were written for (scripts/power_sources.tcl).
set chip_layer     TopMetal2
set chip_cut_layer TopVia2
set chip_width     10.0

foreach {what path} [list DATABASE $database IR $ir_dir TECH_LEF $tech_lef] {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL  $what '$path' not found"
        exit 1
    }
}

set misses 0
proc judge {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::misses
    }
}

# ================================================================== limits
set stream [open $tech_lef r]
set layer_order {}
set layer ""
foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        lappend layer_order $name
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne ""} {
        if {[regexp {^TYPE\s+(\S+)} $line -> type]} {
            set layer_type($layer) $type
        } elseif {[regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
            set limit($layer) $value
        } elseif {[regexp {^WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
            set min_width($layer) $value
        } elseif {[regexp {^SPACING\s+([0-9.]+)\s*;} $line -> value]} {
            set cut_spacing($layer) $value
        } elseif {[regexp {^ENCLOSURE\s+\S+\s+([0-9.]+)\s+([0-9.]+)} $line -> first second]} {
            set cut_enclosure($layer) [expr {max($first, $second)}]
        }
    }
}
close $stream

# Cut layer between each pair of routing layers, in the LEF's order
set below ""
set cut ""
foreach name $layer_order {
    if {![info exists layer_type($name)]} {
        continue
    }
    if {$layer_type($name) eq "CUT"} {
        set cut $name
    } elseif {$layer_type($name) eq "ROUTING"} {
        if {$below ne "" && $cut ne ""} {
            set cut_between($below,$name) $cut
            set cut_between($name,$below) $cut
        }
        set below $name
        set cut ""
    }
}

# ================================================================== shapes
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr {20 * $dbu}]

proc add_shape {key x0 y0 x1 y1 cuts} {
    set shape [list $x0 $y0 $x1 $y1 $cuts]
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            lappend ::shapes($key,$i,$j) $shape
        }
    }
}

proc shapes_at {key x y} {
    set index "$key,[expr {$x / $::bin}],[expr {$y / $::bin}]"
    if {[info exists ::shapes($index)]} {
        return $::shapes($index)
    }
    return {}
}

proc cut_count {via} {
    set params [$via getViaParams]
    if {[$params getNumCutRows] > 0} {
        return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }
    set counts [dict create]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
            dict incr counts [$layer getName]
        }
    }
    set name [lindex [dict keys $counts] 0]
    return [list $name [dict get $counts $name]]
}

foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [cut_count $via] cut_layer cuts
                add_shape $net_name,$cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
            } else {
                add_shape $net_name,[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
            }
        }
    }
}

# Macro supply pins carry the SRAMs' own stripes.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set frame  [$inst getBBox]
    set orient [$inst getOrient]
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] < 0} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                if {$orient ni {R0 MX MY R180}} {
                    puts "FAIL  [$inst getName]: orientation $orient is not handled"
                    exit 1
                }
                add_shape [$net getName],[[$box getTechLayer] getName] \
                    [expr {[$frame xMin] + $x0}] [expr {[$frame yMin] + $y0}] \
                    [expr {[$frame xMin] + $x1}] [expr {[$frame yMin] + $y1}] 0
            }
        }
    }
}

# ================================================================== feed points
# Sign-off moves a feed square that covers no node of the grid onto the
# nearest node, so the squares are read back from its solver script in
# the same folder rather than from the configuration.
proc feed_squares {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp -line {^set ::so::sources (.*)$} $text -> body]} {
        return {}
    }
    return [regexp -all -inline {\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]} $body]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ================================================================== currents
proc milli {amperes} {
    return [format %.4g [expr {$amperes * 1e3}]]
}

proc micron {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

foreach net_name $nets {
    set path [file join $ir_dir $net_name.current.csv]
    if {![file exists $path]} {
        judge 0 "$net_name: $path not found"
        continue
    }

    set script [file join $ir_dir $net_name.tcl]
    if {![file exists $script]} {
        judge 0 "$net_name: $script not found"
        continue
    }
    set sources {}
    foreach {- layer x0 y0 x1 y1} [feed_squares $script] {
        lappend sources [list $layer $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
    }
    if {[llength $sources] == 0} {
        judge 0 "$net_name: no feed points in $script"
        continue
    }
    set fed [lrepeat [llength $sources] 0.0]
    array unset source_bin
    set index 0
    foreach source $sources {
        lassign $source layer x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                lappend source_bin($layer,$i,$j) $index
            }
        }
        incr index
    }

    array unset worst
    array unset via_current
    set unmatched 0
    set in_cells 0
    set rows 0
    set stream [open $path r]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer_a xa ya layer_b xb yb current
        if {$current eq ""} {
            continue
        }
        incr rows
        set current [expr {abs($current)}]
        set xa [expr {round($xa * $dbu)}]
        set ya [expr {round($ya * $dbu)}]
        set xb [expr {round($xb * $dbu)}]
        set yb [expr {round($yb * $dbu)}]

        # Current leaving a feed point
        set near {}
        foreach {layer x y} [list $layer_a $xa $ya $layer_b $xb $yb] {
            set index "$layer,[expr {$x / $bin}],[expr {$y / $bin}]"
            if {[info exists source_bin($index)]} {
                lappend near {*}$source_bin($index)
            }
        }
        foreach index [lsort -unique -integer $near] {
            lassign [lindex $sources $index] layer x0 y0 x1 y1
            set in_a [expr {$layer_a eq $layer && $xa >= $x0 && $xa <= $x1 && $ya >= $y0 && $ya <= $y1}]
            set in_b [expr {$layer_b eq $layer && $xb >= $x0 && $xb <= $x1 && $yb >= $y0 && $yb <= $y1}]
            if {$in_a != $in_b} {
                lset fed $index [expr {[lindex $fed $index] + $current}]
            }
        }

        if {$layer_a eq $layer_b} {
            # Wire: width across the direction of flow, widest shape holding both nodes
            set width 0
            foreach shape [shapes_at $net_name,$layer_a $xa $ya] {
                lassign $shape x0 y0 x1 y1 cuts
                if {$cuts == 0 && [inside $xa $ya $shape] && [inside $xb $yb $shape]} {
                    if {$ya == $yb && $xa != $xb} {
                        set across [expr {$y1 - $y0}]
                    } elseif {$xa == $xb && $ya != $yb} {
                        set across [expr {$x1 - $x0}]
                    } else {
                        set across [expr {min($x1 - $x0, $y1 - $y0)}]
                    }
                    set width [expr {max($width, $across)}]
                }
            }
            # Inside a cell's own pin: held to the layer's narrowest wire
            set group $layer_a
            if {$width == 0} {
                incr in_cells
                set width [expr {round($min_width($layer_a) * $dbu)}]
                set group "$layer_a pins"
            }
            set density [expr {$current * 1e3 / ($width / double($dbu))}]
            set where "([micron $xa], [micron $ya])"
        } else {
            # Via array: currents of its segments add up, judged per cut
            if {![info exists cut_between($layer_a,$layer_b)]} {
                incr unmatched
                continue
            }
            set group $cut_between($layer_a,$layer_b)
            set found ""
            foreach {x y} [list $xb $yb $xa $ya [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]] {
                foreach shape [shapes_at $net_name,$group $x $y] {
                    if {[inside $x $y $shape]} {
                        set found $shape
                        break
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found eq ""} {
                incr unmatched
                continue
            }
            set key "$group [lrange $found 0 3]"
            if {![info exists via_current($key)]} {
                set via_current($key) [list 0.0 [lindex $found 4]]
            }
            lset via_current($key) 0 [expr {[lindex $via_current($key) 0] + $current}]
            continue
        }
        if {![info exists worst($group)] || $density > [lindex $worst($group) 0]} {
            set worst($group) [list $density $where [expr {$current * 1e3}]]
        }
    }
    close $stream

    foreach key [array names via_current] {
        lassign $via_current($key) current cuts
        lassign $key group x0 y0 x1 y1
        set density [expr {$current * 1e3 / $cuts}]
        if {![info exists worst($group)] || $density > [lindex $worst($group) 0]} {
            set where "([micron [expr {($x0 + $x1) / 2}]], [micron [expr {($y0 + $y1) / 2}]]), $cuts cuts"
            set worst($group) [list $density $where [expr {$current * 1e3}]]
        }
    }

    # Chip via arrays and straps, from the feed points' currents
    set enclosure $cut_enclosure($chip_cut_layer)
    set pitch [expr {$min_width($chip_cut_layer) + $cut_spacing($chip_cut_layer)}]
    set total 0.0
    set strap_current [dict create]
    set index 0
    foreach source $sources {
        lassign $source layer x0 y0 x1 y1 side
        set current [lindex $fed $index]
        incr index
        set total [expr {$total + $current}]
        set across [expr {int(($side / double($dbu) - 2 * $enclosure + $cut_spacing($chip_cut_layer)) / $pitch)}]
        set along  [expr {int(($chip_width - 2 * $enclosure + $cut_spacing($chip_cut_layer)) / $pitch)}]
        set cuts   [expr {$across * $along}]
        set density [expr {$current * 1e3 / $cuts}]
        set y [expr {($y0 + $y1) / 2}]
        set strap $y
        foreach known [dict keys $strap_current] {
            if {abs($known - $y) <= $chip_width * $dbu} {
                set strap $known
            }
        }
        if {![dict exists $strap_current $strap]} {
            dict set strap_current $strap 0.0
        }
        dict set strap_current $strap [expr {[dict get $strap_current $strap] + $current}]
        if {![info exists worst($chip_cut_layer)] || $density > [lindex $worst($chip_cut_layer) 0]} {
            set where "([micron [expr {($x0 + $x1) / 2}]], [micron $y]), $cuts cuts"
            set worst($chip_cut_layer) [list $density $where [expr {$current * 1e3}]]
        }
    }

    # A chip strap fed from one end only carries all its crossings' current.
    dict for {y current} $strap_current {
        set density [expr {$current * 1e3 / $chip_width}]
        if {![info exists worst($chip_layer)] || $density > [lindex $worst($chip_layer) 0]} {
            set worst($chip_layer) [list $density "(strap at y = [micron $y])" [expr {$current * 1e3}]]
        }
    }

    puts "$net_name: $rows segments, [llength $sources] feed points, [milli $total] mA fed"
    judge [expr {$rows > 0}] "$net_name: $path holds segments"
    puts "$net_name: $in_cells segments inside cell pins, judged at the layer's minimum width"
    judge [expr {$unmatched == 0}] "$net_name: $unmatched via segments on no via of the database"
    foreach layer $layer_order {
        foreach group [list $layer "$layer pins"] {
            if {![info exists worst($group)]} {
                continue
            }
            lassign $worst($group) density where current
            set unit [expr {$layer_type($layer) eq "CUT" ? "mA/cut" : "mA/um"}]
            if {![info exists limit($layer)]} {
                judge 0 [format "%-4s %-14s no DCCURRENTDENSITY in the technology LEF" $net_name $group]
                continue
            }
            judge [expr {$density <= $limit($layer)}] \
                [format "%-4s %-14s %8.4f %-6s of %5.2f (%5.1f%%), %.4g mA at %s" \
                     $net_name $group $density $unit $limit($layer) \
                     [expr {100.0 * $density / $limit($layer)}] $current $where]
        }
    }
}

if {$misses} {
    puts "current density: $misses failed"
    exit 1
}
puts "current density: pass"
