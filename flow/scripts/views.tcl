# ------------------------------------------------------------------
# views.tcl
# Abstract, netlist, pin order and corner SPEF
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/parasitics.tcl

set views $::env(VIEWS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc micron {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ================================================================== netlist
write_verilog $views/ztf_engine.v

# ================================================================== abstract
# write_abstract_lef covers every used layer with one obstruction over
# the whole block, its own pins included. OpenROAD's router still reaches
# an edge pin so covered, but a pin under an obstruction is blocked by
# the LEF's own terms and has been reported without access (DRT-0073).
# The pins and outline are kept and the obstructions written again.
set raw_lef $::env(VIEWS_WORK)/ztf_engine_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set source [open $raw_lef r]
set lines  [split [read $source] \n]
close $source
set obs_line [lsearch -exact $lines "  OBS"]
if {$obs_line < 0} {
    error "views: no OBS section in $raw_lef"
}

# Metal1 to Metal5 are covered in full, less each signal pin and half a
# pitch round it, so that the chip reaches a pin only from outside the
# edge. A whole pitch would join the cut-outs of neighbouring pins into
# one free strip along the edge, over the pins' own wires.
proc pin_boxes {layer} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

set obstructions {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set margin [expr {[$layer getPitch] / 2}]
    set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach box [pin_boxes $layer] {
        set notch [odb::newSetFromRect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        set cover [odb::subtractSet $cover $notch]
    }
    dict set obstructions $layer_name [odb::getRectangles $cover]
}

# TopMetal1 holds the supply straps, which are the supply pins. Any
# other shape there would be written as an obstruction.
set top_layer [$tech findLayer TopMetal1]
set top_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer} {
                lappend top_shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $top_shapes]} {
    set top_set [odb::orSets $top_shapes]
    foreach box [pin_boxes $top_layer] {
        set top_set [odb::subtractSet $top_set [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set top_rects [odb::getRectangles $top_set]
    if {[llength $top_rects]} {
        dict set obstructions TopMetal1 $top_rects
    }
}

set lef [open $views/ztf_engine.lef w]
puts $lef [join [lrange $lines 0 $obs_line-1] \n]
puts $lef "  OBS"
dict for {layer_name rects} $obstructions {
    puts $lef "    LAYER $layer_name ;"
    foreach rect $rects {
        puts $lef "     RECT  [micron [$rect xMin]] [micron [$rect yMin]] [micron [$rect xMax]] [micron [$rect yMax]] ;"
    }
}
puts $lef "  END"
puts $lef "END ztf_engine"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ================================================================== pin order
source $::env(FLOW_DIR)/scripts/pin_order.tcl

# ================================================================== corner SPEF
# One nominal extraction, read at each corner with sign-off's
# capacitance scale (parasitics.tcl); the typical corner takes it as is.
set nominal $::env(SPEF)
dict set corner_cap_scale typ 1.00
dict for {corner scale} $corner_cap_scale {
    set scaled $views/ztf_engine_$corner.spef
    exec sed -e "1,20s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $nominal > $scaled
    if {[exec grep -m1 -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
        error "views: no C_UNIT line in the head of $nominal"
    }
}
