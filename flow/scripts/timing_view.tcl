# ------------------------------------------------------------------
# timing_view.tcl
# Liberty timing model of one corner
# ------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow corner's clock-to-output, which
# hides hold misses at the top.
set views  $::env(VIEWS)
set corner $::env(CORNER)

set_thread_count $::env(THREADS)
foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $views/ztf_engine_$corner.spef
read_sdc $::env(VIEWS_WORK)/ztf_engine_model.sdc

write_timing_model -library_name ztf_engine_$corner -cell_name ztf_engine $views/ztf_engine_$corner.lib
