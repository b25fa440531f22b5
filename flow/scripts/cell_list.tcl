# ------------------------------------------------------------------
# cell_list.tcl
# Every instance with its master and place
# ------------------------------------------------------------------

read_db $::env(INPUT)

set file [open $::env(OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
}
close $file
