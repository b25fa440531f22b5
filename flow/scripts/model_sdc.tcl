# ------------------------------------------------------------------
# model_sdc.tcl
# SDC for the timing models and their check
# ------------------------------------------------------------------

set views $::env(VIEWS)
set work  $::env(VIEWS_WORK)

set source [open $views/ztf_engine_func.sdc r]
set lines  [split [string trimright [read $source] \n] \n]
close $source

# ================================================================== timing model SDC
# write_timing_model adds a port's driving cell into every arc that
# starts there, the clock's into every arc of the block, and the chip
# then counts its own driver again. The models are written from the
# functional SDC without any set_driving_cell.
set model [open $work/ztf_engine_model.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        puts $model $line
    }
}
close $model

# ================================================================== port check SDC
# The model carries no port delay, external load or derate, so the block
# is compared with it under the same terms: every budgeted port at a
# delay of 0 ns from its clock, the output loads kept. The SDC also
# serves the test top, so it names no design.
set budgeted {}
set ports [open $work/ztf_engine_ports.sdc w]
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set budgeted $port [list $direction $clock]
        continue
    }
    if {[regexp {^(set_driving_cell|set_timing_derate|current_design) } $line]} {
        continue
    }
    puts $ports $line
}
if {![dict size $budgeted]} {
    error "model_sdc: no port delay in $views/ztf_engine_func.sdc"
}
dict for {port entry} $budgeted {
    lassign $entry direction clock
    puts $ports "set_${direction}_delay 0.0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
close $ports
