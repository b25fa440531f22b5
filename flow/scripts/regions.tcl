# ------------------------------------------------------------------
# regions.tcl
# Macro columns and the free slots between their macros
# ------------------------------------------------------------------
#
# Sourced by the placement and clock-tree stages after the database is
# read. A side column is split by its macros into slots, and a net whose
# loads lie in two slots must run round the macros between them: the
# SRAMs block Metal1 to Metal4, so no vertical wire crosses one. Trees
# built by the flow (reset release, clock taps and gate clones) group
# their loads by slot first.

proc regions_micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc regions_init {{halo_x 40.0}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set ::core_llx [regions_micron [$core xMin]]
    set ::core_lly [regions_micron [$core yMin]]
    set ::core_urx [regions_micron [$core xMax]]
    set ::core_ury [regions_micron [$core yMax]]
    set ::core_mid_x [expr {($::core_llx + $::core_urx) / 2.0}]
    set ::core_mid_y [expr {($::core_lly + $::core_ury) / 2.0}]
    set ::west_edge $::core_llx
    set ::east_edge $::core_urx
    set ::region_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set llx [regions_micron [$box xMin]]
        set lly [regions_micron [$box yMin]]
        set urx [regions_micron [$box xMax]]
        set ury [regions_micron [$box yMax]]
        lappend ::region_macros [list $llx $lly $urx $ury]
        if {$llx < $::core_mid_x} {
            set ::west_edge [expr {max($::west_edge, $urx + $halo_x)}]
        } else {
            set ::east_edge [expr {min($::east_edge, $llx - $halo_x)}]
        }
    }
}

# The slot of a point in a side column is named by its column and the top
# edge of the nearest macro below it that spans its x (0 at the core's
# bottom edge). Points in the centre column are all in slot "centre".
proc slot_of {x y} {
    if {$x >= $::west_edge && $x <= $::east_edge} {
        return centre
    }
    set side [expr {$x < $::west_edge ? "west" : "east"}]
    set below 0
    foreach macro $::region_macros {
        lassign $macro llx lly urx ury
        if {$x >= $llx && $x <= $urx && $ury <= $y + 0.5} {
            set below [expr {max($below, round($ury))}]
        }
    }
    return ${side}_$below
}
