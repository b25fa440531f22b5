# ------------------------------------------------------------------
# share_ties.tcl
# One tie cell for up to eight nearby constant pins
# ------------------------------------------------------------------

# The floorplan gives every constant pin a tie cell of its own (about
# 3,570 cells, 25,900 um2), most of them on the SRAMs' test pins, which
# stand side by side on the macros' pin edges, and on the reset pins of
# the flip-flops without a reset. Once the cells are placed, the pins of
# each tie type are sorted into squares of RADIUS um, and in each square
# up to MAX_FANOUT pins (the Liberty fanout limit) share one tie cell,
# moved to their centre. The other tie cells and their nets are removed.
# Dont-touch loads (the wrappers' hold cells) keep their own tie.

proc share_ties {radius max_fanout} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set step  [expr {int($radius * $dbu)}]
    set removed 0
    set kept    0

    foreach master_name {sg13g2_tiehi sg13g2_tielo} {
        # ---------------------------------------------------- pins by square
        set squares [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
                continue
            }
            set out  [lindex [$inst getITerms] 0]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out $iterm
                }
            }
            set net [$out getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $out} {
                    lappend loads $iterm
                }
            }
            # Only a tie with one load that may be moved to another net
            # takes part.
            if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] isDoNotTouch]
                || [llength [$net getBTerms]] > 0} {
                continue
            }
            set load [lindex $loads 0]
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock]} {
                set box [$load getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set box [$load_inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y $inst $net $load]
        }

        # ------------------------------------------------ groups of pins
        dict for {square members} $squares {
            set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
            for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
                set group [lrange $members $first [expr {$first + $max_fanout - 1}]]
                lassign [lindex $group 0] -> -> tie net
                set sum_x 0
                set sum_y 0
                foreach member $group {
                    lassign $member x y
                    incr sum_x $x
                    incr sum_y $y
                }
                foreach member [lrange $group 1 end] {
                    lassign $member x y other_tie other_net load
                    $load disconnect
                    $load connect $net
                    odb::dbInst_destroy $other_tie
                    odb::dbNet_destroy $other_net
                    incr removed
                }
                set count [llength $group]
                set width [[$tie getMaster] getWidth]
                $tie setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count}]
                $tie setPlacementStatus PLACED
                incr kept
            }
        }
    }
    puts "share_ties: $kept tie cells kept for their neighbours, $removed removed"
}
