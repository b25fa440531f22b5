# ------------------------------------------------------------------
# ztf_engine.sdc
# Timing constraints of the engine, func and shift modes
# ------------------------------------------------------------------

# ================================================================== mode
# A Tcl variable ztf_mode set before reading wins over SIGNOFF_MODE.
if {[info exists ::ztf_mode]} {
    set mode $::ztf_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "ztf_engine.sdc: unknown mode '$mode', expected func or shift"
}

# ================================================================== clocks
if {$mode eq "func"} {
    set clk_period  7.519
    set pclk_period 20.0
} else {
    set clk_period  40.0
    set pclk_period 40.0
}

# The ECO revision passes its own period for clk.
if {$mode eq "func" && [info exists ::env(ZTF_CLK_PERIOD)]} {
    set clk_period $::env(ZTF_CLK_PERIOD)
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ================================================================== derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ================================================================== test controls
# Both test controls are static within a mode: 0 in func, 1 in shift.
if {$mode eq "func"} {
    set test_value 0
} else {
    set test_value 1
}

# Holds scan_en and test_mode at the mode's value, so that only the
# mode's own paths (scan muxes, reset bypass) are timed.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# ================================================================== drivers and loads
set port_driver sg13g2_buf_4
set port_load   0.020

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load $port_load [all_outputs]
set_load $port_load [all_inputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ================================================================== clk interfaces
set clk_outside [at_mean_arrival clk]

# segment bus, west edge
set seg_inputs [get_ports {seg_data[*] seg_frame}]
set_input_delay {*}$clk_outside -max 2.9 $seg_inputs
set_input_delay {*}$clk_outside -min 0.0 $seg_inputs

# trigger bits, east edge
set trig_outputs [get_ports {trig_valid trig_bits[*]}]
set_output_delay {*}$clk_outside -max 3.3 $trig_outputs
set_output_delay {*}$clk_outside -min 0.0 $trig_outputs

# accept and readout handshakes, east edge
set stream_inputs  [get_ports {acc_valid rd_ready}]
set stream_outputs [get_ports {acc_ready rd_data[*] rd_valid rd_last}]
set_input_delay  {*}$clk_outside -max 3.6 $stream_inputs
set_input_delay  {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 3.6 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# ================================================================== pclk interface
set pclk_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs

# ================================================================== scan ports
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set scan_clk_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_pclk_inputs  [get_ports {scan_in[7]}]
set scan_pclk_outputs [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
    set_input_delay  {*}$clk_outside  -max 10.0 [concat $scan_clk_inputs [get_ports scan_en]]
    set_input_delay  {*}$clk_outside  -min 0.0  [concat $scan_clk_inputs [get_ports scan_en]]
    set_output_delay {*}$clk_outside  -max 10.0 $scan_clk_outputs
    set_output_delay {*}$clk_outside  -min 0.0  $scan_clk_outputs
    set_input_delay  {*}$pclk_outside -max 10.0 $scan_pclk_inputs
    set_input_delay  {*}$pclk_outside -min 0.0  $scan_pclk_inputs
    set_output_delay {*}$pclk_outside -max 10.0 $scan_pclk_outputs
    set_output_delay {*}$pclk_outside -min 0.0  $scan_pclk_outputs
} else {
    # The tester drives and samples the chains only in shift mode. In
    # func scan_en is 0, so scan_in is never captured and scan_out copies
    # a register that nothing outside reads. Both are bounded like the
    # asynchronous inputs, within one clk period and without hold.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ================================================================== asynchronous resets
# rst_n and presetn may change at any time and are taken at both edges
# by the reset synchronizers, so they have no clocked budget. The maximum
# delay keeps their wiring within one clk period and the hold check is
# removed because no clock launches them.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ================================================================== clk and pclk crossings
# pclk is asynchronous to clk. The APB request and the engine's
# acknowledge cross through two-stage synchronizers while address,
# data and direction are held, so every crossing path is bounded by one
# clk period and never checked for hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, the read data and the engine reset back to pclk are
# bounded the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
