# ------------------------------------------------------------------
# placement_changes.tcl
# Snapshot and legalisation of changed cells
# ------------------------------------------------------------------

# Sourced by the repair rounds (eco.tcl) and the clock skew stage
# (early_sinks.tcl).

# Every cell's master, place and orientation, by name.
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Legalises the cells that are new since the snapshot or have another
# master; every other cell is locked where it stands. Returns the
# legalised cells.
proc legalise_changes {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    return $changed
}
