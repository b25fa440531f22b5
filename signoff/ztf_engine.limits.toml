# ------------------------------------------------------------------
# ztf_engine.limits.toml
# Sign-off limits of the z-track engine
# ------------------------------------------------------------------
kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned size of about 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks
# Named clocks come first, because the first entry that matches binds.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.519
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Any other clock the constraints create keeps the same uncertainty.
[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift"]
uncertainty_ns = [0.05, 0.22]

# ---------------------------------------------------------------- ports
# Functional budgets hold in both modes.
[[timing.port]]
name     = ["seg_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = ["trig_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["acc_*", "rd_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Tester budget, timed in shift mode only
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Driver and load of every port, clocks included.
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------- goals
# Throughput: mean cycles between trigger outputs in the sustained workload.
[[goal]]
figure = "bench_event_cycles"
max    = 24.0

# Latency: largest first-beat-to-trigger latency over all bench runs.
[[goal]]
figure = "bench_max_latency_cycles"
max    = 96.0

# Outline: the frozen die of 2,401.44 x 1,617.84 um, sized from the scan
# netlist and the macros at 53% utilization, at about 1.5:1.
[[goal]]
figure = "die_area_um2"
max    = 3885200.0
