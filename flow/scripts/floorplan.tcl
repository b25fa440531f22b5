# ------------------------------------------------------------------
# floorplan.tcl
# Die, macro columns, keep-outs, tracks and pins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

load_netlist $::env(NETLIST)
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The wrappers' hold delay cells in front of the SRAMs belong to the
# design, so no later repair may remove or resize them.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [string match *u_hold* [$inst getName]]} {
        lappend hold_cells $inst
        $inst setDoNotTouch 1
    }
}

# ABC's buffers stay unless REMOVE_ABC_BUFFERS is set. Timing repair
# waits for placement, since the unbuffered resets and enables make
# every slack before it meaningless.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Synthesis drives every constant from one tie cell. Each load gets a
# tie of its own, so that no constant net spans the die. This follows
# buffer removal, which joins a tie's buffered branches into one net,
# and the hold cells are released for it, since it skips dont_touch
# loads.
foreach inst $hold_cells {
    $inst setDoNotTouch 0
}
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set lib [get_name [get_property [lindex [get_lib_cells [lindex [split $tie /] 0]] 0] library]]
    repair_tie_fanout -separation 0 $lib/$tie
}
foreach inst $hold_cells {
    $inst setDoNotTouch 1
}

# ================================================================== measured area
# Flops are counted at the size of their scan twins, which replace them
# before placement, so that the core is sized for the scan netlist.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ================================================================== macro columns
set site_width  0.48
set row_height  3.78
set halo_x      40.0
set halo_y      10.0
set pin_channel [expr {22 * $row_height}]
set edge_gap    [expr {80 * $row_height}]

# Macros are found by the wrapper instance that holds them.
set macro_by_key {}
foreach inst $macros {
    if {![regexp {(?:^|[./])u_((?:ss|hm|fl|cf|cp)[0-9])[./]u_macro$} [$inst getName] -> key]} {
        error "floorplan: macro [$inst getName] is in no known wrapper"
    }
    dict set macro_by_key $key $inst
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Height of a stack whose macros alternate from MX at its foot. A pair
# with facing pins (MX below R0) shares one channel.
proc stack_height {keys first_orient} {
    global macro_by_key pin_channel row_height
    set y 0.0
    set orient $first_orient
    foreach key $keys {
        set height [micron [[[dict get $macro_by_key $key] getMaster] getHeight]]
        set y [expr {$y + $height}]
        if {$orient eq "MX" && $key ne [lindex $keys end]} {
            set y [expr {$y + $pin_channel}]
        }
        set y [snap_up $y 0 $row_height]
        set orient [expr {$orient eq "MX" ? "R0" : "MX"}]
    }
    return $y
}

# Places one stack from y upwards and returns where it ends.
proc place_stack {keys first_orient side y} {
    global macro_by_key pin_channel row_height site_width core_llx core_urx
    set orient $first_orient
    foreach key $keys {
        set inst   [dict get $macro_by_key $key]
        set width  [micron [[$inst getMaster] getWidth]]
        set height [micron [[$inst getMaster] getHeight]]
        if {$side eq "west"} {
            set x $core_llx
        } else {
            set x [snap_down [expr {$core_urx - $width}] $core_llx $site_width]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height}]
        if {$orient eq "MX" && $key ne [lindex $keys end]} {
            set y [expr {$y + $pin_channel}]
        }
        set y [snap_up $y $::core_lly $row_height]
        set orient [expr {$orient eq "MX" ? "R0" : "MX"}]
    }
    return $y
}

# ================================================================== core and die
# The core holds the measured area at 53% and is 1.5 times as wide as
# tall, unless the macro columns need more height. It then grows in
# height and keeps its area.
set utilization 0.53
set aspect      1.5
set margin_x    [expr {32 * $site_width}]
set margin_y    [expr {4 * $row_height}]

set column_height 0.0
foreach {lower upper} {{hm0 ss0 ss1} {ss2 ss3 hm1 hm2} {fl0 fl1 cf1} {cf0 cp0 cp1 fl2 fl3}} {
    set upper_first [expr {[llength $lower] % 2 ? "R0" : "MX"}]
    set height [expr {[stack_height $lower MX] + $edge_gap + [stack_height $upper $upper_first] + $pin_channel}]
    set column_height [expr {max($column_height, $height)}]
}

set core_area      [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {max(sqrt($core_area / $aspect), $column_height)}]
set derived_height [expr {ceil($derived_height / $row_height) * $row_height}]
set derived_width  [expr {ceil($core_area / $derived_height / $site_width) * $site_width}]

# The outline was frozen with the RTL, when the rule above gave this die
# from the measured area. It is kept while later changes move the area by
# a few tenths of a percent, and the utilization is reported as it comes.
set frozen_die {2401.44 1617.84}
set core_width  [expr {[lindex $frozen_die 0] - 2 * $margin_x}]
set core_height [expr {[lindex $frozen_die 1] - 2 * $margin_y}]
if {$core_height < $column_height} {
    error "floorplan: the macro columns need [format %.2f $column_height] um of the frozen core's $core_height um"
}

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# ================================================================== tracks
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um
# sub-rows), where the kit's own tracks miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ================================================================== macro placement
# Splits a column at its gap, centred at mid-height unless the top
# stack would then leave less than a pin channel under the north edge.
proc place_column {lower upper side} {
    global core_lly core_ury pin_channel edge_gap row_height
    set lower_height [stack_height $lower MX]
    set upper_first  [expr {[llength $lower] % 2 ? "R0" : "MX"}]
    set upper_height [stack_height $upper $upper_first]
    set mid          [expr {($core_lly + $core_ury) / 2.0}]
    set gap_bottom   [expr {min($mid - $edge_gap / 2.0, $core_ury - $pin_channel - $upper_height - $edge_gap)}]
    set lower_y      [snap_down [expr {$gap_bottom - $lower_height}] $core_lly $row_height]
    if {$lower_y < $core_lly} {
        error "floorplan: the $side column does not fit in a core of [expr {$core_ury - $core_lly}] um"
    }
    set gap_bottom [place_stack $lower MX $side $lower_y]
    set gap_top    [snap_up [expr {$gap_bottom + $edge_gap}] $core_lly $row_height]
    set top        [place_stack $upper $upper_first $side $gap_top]
    return [list $gap_bottom $gap_top $top]
}

# West column, south to north: hit-mask latency and segment store, the
# store pair SS1 and SS2 facing the receiver's gap.
lassign [place_column {hm0 ss0 ss1} {ss2 ss3 hm1 hm2} west] west_gap_bottom west_gap_top west_top

# East column: fit latency, then the coefficient pair CF1 and CF0 facing
# the fitter's gap from both sides, then capture and fit latency. With
# both in the lower stack as a facing pair, their shared channel could
# be reached from the gap only round CF1.
lassign [place_column {fl0 fl1 cf1} {cf0 cp0 cp1 fl2 fl3} east] east_gap_bottom east_gap_top east_top

# ================================================================== keep-outs
foreach inst $macros {
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
                  [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] 0
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set west_edge 0.0
foreach key {hm0 ss0 ss1 ss2 ss3 hm1 hm2} {
    set box [[dict get $macro_by_key $key] getBBox]
    set west_edge [expr {max($west_edge, [micron [$box xMax]] + $halo_x)}]
}
set east_edge $core_urx
foreach key {fl0 fl1 cf0 cf1 cp0 cp1 fl2 fl3} {
    set box [[dict get $macro_by_key $key] getBBox]
    set east_edge [expr {min($east_edge, [micron [$box xMin]] - $halo_x)}]
}

# ================================================================== pins
# The clock enters at the east end of the north edge, beside the root.
place_pin -pin_name clk -layer Metal2 -location [list [expr {$core_urx - 20 * $site_width}] $die_ury] \
    -pin_size {0.2 1.0} -force_to_die_boundary

set west_pins   [concat [get_ports {seg_data[*]}] [get_ports seg_frame]]
set east_pins   [get_ports {trig_valid trig_bits[*] acc_valid acc_ready}]
set stream_pins [get_ports {rd_data[*] rd_valid rd_last rd_ready}]
set south_pins [get_ports {rst_n pclk presetn apb_* scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $west_pins \
    -region "left:[expr {$west_gap_bottom + $halo_y}]-[expr {$west_gap_top - $halo_y}]"
set_io_pin_constraint -pin_names $east_pins \
    -region "right:[expr {$east_gap_bottom + $halo_y}]-[expr {$east_gap_top - $halo_y}]"
# The stream reads the capture pair, so its pins face their channel.
set capture_bottom [micron [[[dict get $macro_by_key cp0] getBBox] yMax]]
set capture_top    [micron [[[dict get $macro_by_key cp1] getBBox] yMin]]
set_io_pin_constraint -pin_names $stream_pins \
    -region "right:[expr {$capture_bottom + $halo_y}]-[expr {$capture_top - $halo_y}]"
set_io_pin_constraint -pin_names $south_pins \
    -region "bottom:$west_edge-$east_edge"

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ================================================================== record
set util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "%-28s %12.2f um2" "cell area, scan sized" $cell_area]
puts $report [format "%-28s %12.2f um2" "macro area" $macro_area]
puts $report [format "%-28s %8.2f x %8.2f um" "die" $die_urx $die_ury]
puts $report [format "%-28s %8.2f x %8.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.2f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %12.1f %%" "utilization" $util]
puts $report [format "%-28s %8.2f x %8.2f um" "core from the area rule" $derived_width $derived_height]
puts $report [format "%-28s %8.2f to %8.2f um" "west column" $core_llx $west_edge]
puts $report [format "%-28s %8.2f to %8.2f um" "centre column" $west_edge $east_edge]
puts $report [format "%-28s %8.2f to %8.2f um" "east column" $east_edge $core_urx]
puts $report [format "%-28s %8.2f to %8.2f um" "west gap" $west_gap_bottom $west_gap_top]
puts $report [format "%-28s %8.2f to %8.2f um" "east gap" $east_gap_bottom $east_gap_top]
foreach key [lsort [dict keys $macro_by_key]] {
    set inst [dict get $macro_by_key $key]
    set box  [$inst getBBox]
    puts $report [format "%-28s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
close $report
puts [exec cat $::env(REPORT_DIR)/floorplan.txt]

write_db $::env(OUTPUT)
