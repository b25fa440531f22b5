# ------------------------------------------------------------------
# hold_cells.tcl
# Release and hold of the wrappers' hold cells
# ------------------------------------------------------------------

# Sourced by placement, the tree stage and global route, whose repair
# buffers and resizes.

# Releases every dont_touch cell; returns each one's master by name.
proc release_hold_cells {block} {
    set hold_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            dict set hold_cells [$inst getName] [[$inst getMaster] getName]
            $inst setDoNotTouch 0
        }
    }
    return $hold_cells
}

# Holds the released cells again; each must stand with its master.
proc hold_cells_again {block hold_cells stage} {
    dict for {name master} $hold_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "$stage: hold cell $name was removed or resized"
        }
        $inst setDoNotTouch 1
    }
}
