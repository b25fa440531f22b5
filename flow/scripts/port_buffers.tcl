# ------------------------------------------------------------------
# port_buffers.tcl
# A buffer between each switching port and the logic behind it
# ------------------------------------------------------------------
#
# Sourced by place.tcl, which buffers the ports once the scan chains and
# reset trees stand and before the repair sizes the buffers, and by
# eco.tcl, which finds nothing left to do on a database that the
# placement stage buffered.
#
# A port counts as buffered when each cell on its net inside the block
# is a buffer or an inverter: for an input, every load; for an output,
# its driver. The clock ports (the tree's root buffers take them),
# ports tied to a constant and cells without timing arcs (antenna
# diodes) are left out. Each other port gets an sg13g2_buf_4 at its pin:
# an input's loads, or an output's driver and its other loads, move to
# a new net, so that the port's own net holds the port and the buffer
# only.

proc port_buffers_is_buffer {master} {
    return [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [$master getName]]
}

proc port_buffers_clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Returns the number of buffers inserted.
proc buffer_unbuffered_ports {prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set core   [$block getCoreArea]
    set clock_ports [port_buffers_clock_ports]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $clock_ports} {
            continue
        }
        set direction [$bterm getIoType]
        if {$direction ni {INPUT OUTPUT}} {
            continue
        }
        set met {}
        set tied 0
        foreach iterm [$net getITerms] {
            set cell_master [[$iterm getInst] getMaster]
            if {[string match *ANTENNA* [$cell_master getType]]} {
                continue
            }
            if {[string match sg13g2_tie* [$cell_master getName]]} {
                set tied 1
            }
            if {($direction eq "INPUT" && [$iterm isInputSignal])
                || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
                lappend met $cell_master
            }
        }
        if {$tied || [llength $met] == 0} {
            continue
        }
        set buffered 1
        foreach cell_master $met {
            if {![port_buffers_is_buffer $cell_master]} {
                set buffered 0
            }
        }
        if {$buffered} {
            continue
        }

        # Every cell pin moves to the new net; the port stays on its own.
        set inner [odb::dbNet_create $block ${prefix}_net_$count]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$count]
        if {$direction eq "INPUT"} {
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $inner
        } else {
            [$inst findITerm A] connect $inner
            [$inst findITerm X] connect $net
        }

        # At the pin, pulled inside the core; legalisation follows.
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr count
    }
    puts "port_buffers: $count ports buffered"
    return $count
}
