# ------------------------------------------------------------------
# port_timing.tcl
# Worst slack of every budgeted port, per corner
# ------------------------------------------------------------------

# The budgeted ports are those that an SDC gives an input or output
# delay. Each line written is: corner, port, check, slack in ns.
proc budgeted_ports {sdc} {
    set ports {}
    set source [open $sdc r]
    foreach line [split [read $source] \n] {
        if {[regexp {^set_(input|output)_delay .* \[get_ports \{(\S+)\}\]$} $line -> direction port]} {
            dict set ports $port $direction
        }
    }
    close $source
    if {![dict size $ports]} {
        error "port_timing: no budgeted port in $sdc"
    }
    return $ports
}

proc worst_slack {corner side direction port} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $through [get_ports $port] -path_delay $side -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {ports corners file} {
    set out [open $file w]
    foreach corner $corners {
        dict for {port direction} $ports {
            foreach side {max min} check [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}] {
                set slack [worst_slack $corner $side $direction $port]
                if {$slack ne ""} {
                    puts $out [format "%s %s %s %.4f" $corner $port $check $slack]
                }
            }
        }
    }
    close $out
}
