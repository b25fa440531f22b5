# ------------------------------------------------------------------
# check_sdc.tcl
# Mode SDC read back, port budgets as met
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/port_timing.tcl

set views $::env(VIEWS)
set work  $::env(VIEWS_WORK)
set mode  $::env(MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# ================================================================== netlist and corners
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views/ztf_engine.v
link_design ztf_engine
foreach corner {slow fast} {
    read_spef -corner $corner $views/ztf_engine_$corner.spef
}

# ================================================================== constraints
# A constraint that names a missing object is only a warning to the
# reader, so any message while reading fails the check.
set sdc $views/ztf_engine_$mode.sdc
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) \S+} $messages]} {
    error "check_sdc: $sdc read with messages"
}

# ================================================================== budgets as met
# Setup at the slow corner and hold at the fast one, as sign-off judges
# them, worst port of each bus.
set ports [budgeted_ports $sdc]
write_port_slacks $ports {slow fast} $work/budget_ports_$mode.txt

set worst {}
set source [open $work/budget_ports_$mode.txt r]
foreach line [split [string trim [read $source]] \n] {
    lassign $line corner port check slack
    if {($corner eq "slow") != ($check in {setup output_max})} {
        continue
    }
    set bus [regsub {\[\d+\]$} $port ""]
    if {![dict exists $worst "$bus $check"] || $slack < [lindex [dict get $worst "$bus $check"] 0]} {
        dict set worst "$bus $check" [list $slack $port $corner]
    }
}
close $source

set report [open $work/budgets_$mode.txt w]
puts $report [format "%-12s %-11s %-6s %10s  %s" bus check corner slack port]
dict for {key entry} $worst {
    lassign $key bus check
    lassign $entry slack port corner
    puts $report [format "%-12s %-11s %-6s %10.3f  %s" $bus $check $corner $slack $port]
}
puts $report [format "%-30s %10.3f" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $report [format "%-30s %10.3f" "hold WNS, fast" [sta::worst_slack -min -corner fast]]
close $report
puts [exec cat $work/budgets_$mode.txt]
