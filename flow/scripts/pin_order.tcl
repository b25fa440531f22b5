# ------------------------------------------------------------------
# pin_order.tcl
# Pin side, layer and order along each edge
# ------------------------------------------------------------------

# Sourced by views.tcl, whose block, dbu, die and views it uses. Edges
# are counted west to east on the north and south edges and south to
# north on the east and west edges. Supply straps on TopMetal1 lie over
# the block and are listed on the side "top", counted west to east.
proc pin_side {box} {
    global die
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    return $sides
}

# ================================================================== pin shapes
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use  [string tolower [$bterm getSigType]]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {$use in {power ground}} {
                set side top
            } else {
                set side [pin_side $box]
                if {[llength $side] != 1} {
                    error "pin_order: $name on $layer at $x $y touches edges '$side', expected exactly one"
                }
            }
            if {$side in {east west}} {
                set along $y
            } else {
                set along $x
            }
            lappend rows [list $name $direction $use $side $layer $x $y $along]
        }
    }
}

# ================================================================== order along each edge
set csv [open $views/ztf_engine_pins.csv w]
puts $csv "pin,direction,use,side,layer,x_um,y_um,order"
set total 0
foreach side {north east south west top} {
    set order 0
    foreach row [lsort -real -index 7 [lsearch -all -inline -index 3 $rows $side]] {
        lassign $row name direction use side layer x y
        incr order
        puts $csv [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $use $side $layer $x $y $order]
    }
    puts [format "pin_order: %-6s %4d pins" $side $order]
    incr total $order
}
close $csv

if {$total != [llength $rows]} {
    error "pin_order: $total of [llength $rows] pin shapes written"
}
