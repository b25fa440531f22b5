# ------------------------------------------------------------------
# useful_skew.tcl
# Earlier clock for registers that launch failing setup paths
# ------------------------------------------------------------------
#
# With the 5% OCV derate, a path whose launch and capture registers
# share only the tap loses about a tenth of their unshared clock path:
# on run 12 every failing path started at one fitter register whose
# branch carries a 0.73 ns balance chain, clocked 2.640 ns late against
# 2.420 ns early at its captures. Such a register is moved up its own
# branch, through clock buffers and delay cells only (never past a clock
# gate), to the first net that clocks it early enough. A move is taken
# only within the setup slack of the register's own inputs, and never
# below the latest clock sink less the skew budget, so that the tree's
# skew stays within its limit. Hold repair follows in the same round.

proc useful_skew_sinks {} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

# Clock nets above a register's clock pin, nearest first, each with the
# arrival at the buffer input that it feeds.
proc useful_skew_candidates {clock_iterm} {
    set result {}
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            break
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            break
        }
        # A net that already drives the Liberty fanout limit of 8 takes
        # no more sinks (run 13, first try: four split nets came to 9).
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
        if {$loads >= 8} {
            continue
        }
        set pin [get_pins [$inst getName]/A]
        lappend result [list $net [get_property $pin arrival_max_rise]]
    }
    return $result
}

# Moves at most max_moves registers; returns the number moved and writes
# one line per register considered. The clock nets that lose or gain a
# pin are listed in ::useful_skew_nets, for routing.
set ::useful_skew_nets {}
proc useful_skew {report margin skew_budget max_moves} {
    set block [ord::get_db_block]
    set file  [open $report w]
    set floor [expr {[useful_skew_sinks] - $skew_budget}]
    puts $file [format "# useful skew: setup margin %.3f ns, no clock pin earlier than %.3f ns" $margin $floor]

    # Worst failing slack per launch register.
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $start]]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }

    set moved 0
    foreach {name slack} [lsort -stride 2 -index 1 -real $worst] {
        if {$moved >= $max_moves} {
            break
        }
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock==1"] 0]
        if {$clock_pin eq ""} {
            continue
        }
        set clock_iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
        set arrival [get_property $clock_pin arrival_max_rise]
        # The register's own inputs are captured earlier by the same
        # amount, so their setup slack bounds the move.
        set input_slack 100.0
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                continue
            }
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && $pin_slack < $input_slack} {
                set input_slack $pin_slack
            }
        }
        set need [expr {$margin - $slack + 0.05}]
        set allowed [expr {min($input_slack - $margin - 0.1, $arrival - $floor)}]
        set choice {}
        foreach candidate [useful_skew_candidates $clock_iterm] {
            lassign $candidate net net_arrival
            set gain [expr {$arrival - $net_arrival}]
            if {$gain > $allowed} {
                break
            }
            set choice $candidate
            if {$gain >= $need} {
                break
            }
        }
        if {$choice eq "" || $arrival - [lindex $choice 1] < 0.05} {
            puts $file [format "%-60s slack %7.3f  clock %6.3f  inputs %7.3f  not moved" \
                $name $slack $arrival $input_slack]
            continue
        }
        lassign $choice net net_arrival
        lappend ::useful_skew_nets [[$clock_iterm getNet] getName] [$net getName]
        $clock_iterm disconnect
        $clock_iterm connect $net
        incr moved
        puts $file [format "%-60s slack %7.3f  clock %6.3f -> %6.3f  inputs %7.3f  on %s" \
            $name $slack $arrival $net_arrival $input_slack [$net getName]]
    }
    puts $file "# $moved registers moved"
    close $file
    return $moved
}

# ================================================================== far sinks
# The tree builder can leave a register on a leaf wire far longer than
# its neighbours': on run 13's first try one register of a cloned gate's
# tree sat 857 um from its leaf buffer, and its clock slew came to
# 168.5 ps at the typical corner against the limit of 150. Such a sink
# gets an sg13g2_buf_8 of its own beside it, fed by the long wire, so
# that its clock pin sees the buffer's edge. Sinks whose slow-corner
# slew on the extracted wire exceeds the threshold and that lie farther
# than 250 um from their leaf buffer are taken, and every sink farther
# than 500 um (that register's slew passed the threshold only after the
# last round's antenna diodes joined its net); none whose clock would
# then pass the insertion limit less 0.1 ns. Buffer names carry the
# round's name: a second round that reused a first round's name stopped
# with EST-0104 (run 13, second try).
proc far_sink_buffers {report slew_limit insertion_limit prefix} {
    set block [ord::get_db_block]
    set file  [open $report w]
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        # An SRAM's origin lies hundreds of um from its clock pin, and its
        # clock is balanced on purpose: macros are left out.
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net   [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
        set arrival [get_property $pin arrival_max_rise]
        if {($distance <= 250.0 || ($slew <= $slew_limit && $distance <= 500.0))
            || $arrival + 0.1 > $insertion_limit - 0.1} {
            if {$slew <= $slew_limit && $distance <= 250.0} {
                continue
            }
            puts $file [format "%-60s slew %.3f  %4.0f um  clock %.3f  not buffered" \
                [get_full_name $pin] $slew $distance $arrival]
            continue
        }
        incr count
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [list [get_full_name $pin]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_far_sink_$count -net_name ${prefix}_far_sink_${count}_net
        set new_net [$block findNet ${prefix}_far_sink_${count}_net]
        if {$new_net ne "NULL"} {
            $new_net setSigType CLOCK
        }
        lappend ::useful_skew_nets [$net getName] ${prefix}_far_sink_${count}_net
        puts $file [format "%-60s slew %.3f  %4.0f um  clock %.3f  buffered" \
            [get_full_name $pin] $slew $distance $arrival]
    }
    puts $file "# $count far sinks buffered"
    close $file
    return $count
}
