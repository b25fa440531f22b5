# ------------------------------------------------------------------
# estimate_bias.tcl
# Setup slack on the extracted wires against the placement estimate
# ------------------------------------------------------------------

# A repair round on the routed database reads every net that it changes
# from the placement estimate until the net is routed and extracted
# again. This report gives, for the 200 worst endpoints at the slow
# corner, the slack on the extraction and with every net estimated, so
# that the estimate's bias on those paths can be read. A report; it
# judges nothing. OpenROAD passes no arguments to its script, so the
# settings come from the environment:
#   FLOW_DIR=flow THREADS=2 SDC_FILE=flow/constraints/ztf_engine.sdc
#   [ZTF_CLK_PERIOD=7.246] INPUT=X.odb SPEF=X.spef
#   openroad -no_init -exit scripts/estimate_bias.tcl
foreach name {FLOW_DIR INPUT SPEF SDC_FILE THREADS} {
    if {![info exists ::env($name)]} {
        puts "estimate_bias: set $name"
        exit 2
    }
}
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
load_stage $::env(INPUT)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_corners $::env(SPEF)

proc endpoint_slacks {} {
    set result {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                          -endpoint_path_count 1 -sort_by_slack] {
        dict set result [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $result
}

set extracted [endpoint_slacks]
estimate_parasitics -placement
set estimated [endpoint_slacks]
set count 0
set sum 0.0
dict for {pin slack} $extracted {
    if {![dict exists $estimated $pin]} {
        continue
    }
    set difference [expr {[dict get $estimated $pin] - $slack}]
    set sum [expr {$sum + $difference}]
    incr count
    if {$count <= 25} {
        puts [format "%-64s extracted %7.3f  estimated %7.3f  %+.3f ns" $pin $slack [dict get $estimated $pin] $difference]
    }
}
if {$count == 0} {
    puts "estimate_bias: no endpoint in both lists"
    exit 1
}
puts [format "estimate_bias: %d endpoints, mean of estimated minus extracted slack %+.3f ns" \
    $count [expr {$sum / $count}]]
