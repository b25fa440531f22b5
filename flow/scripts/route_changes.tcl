# ------------------------------------------------------------------
# route_changes.tcl
# Detailed route of a repaired database, fill and antenna rounds
# ------------------------------------------------------------------

# Sourced by the detailed-route stage (detail_route.tcl) on the global
# route, and by the repair rounds (eco.tcl) and the clock skew stage
# (early_sinks.tcl) once the changed nets' wires are taken up.

# Takes up the routed wires of the given signal nets; returns how many.
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Places fill, routes the nets without wires on top of the kept ones,
# and repeats antenna repair and routing up to three times. With
# reroute_all, a kept wire that the router cannot read back (the
# incremental route stops) has every net routed again, as the repair
# rounds did until run 12; without it the stop is an error. route_args
# go to the first detailed route only. Returns the
# routing mode that was taken over ("" when the incremental route held)
# and the number of antenna rounds.
proc route_changes {stage report_dir caller {reroute_all 0} {route_args {}}} {
    set block [ord::get_db_block]
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill_cells
    check_placement
    global_connect

    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set mode ""
    set start [clock seconds]
    if {[catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_args} message]} {
        if {!$reroute_all} {
            error $message
        }
        puts "$caller: incremental detailed route stopped ($message); routing every net again"
        set mode "all, after: $message"
        remove_fillers
        destroy_wires [$block getNets]
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    }
    puts "$caller: detailed route in [expr {[clock seconds] - $start}] s"

    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
        incr antenna_rounds
    }
    check_antennas -report_file $report_dir/${stage}_antennas.txt

    if {![design_is_routed]} {
        error "$caller: the design has unrouted nets"
    }
    return [list $mode $antenna_rounds]
}
