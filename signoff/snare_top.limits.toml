# --------------------------------------------------------------------------
# snare_top.limits.toml
# Specification limits of the top level
# --------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.23]
optional       = true

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "shift_ph*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name     = "in*"
modes    = ["func", "capture"]
input_ns = [0.0, 3.1]

[[timing.port]]
name      = "out*"
modes     = ["func", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "mem_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "hit_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Ring and scan ports keep 40% of the clock that times them in each mode:
# ring_clk in func, shift phase 0 in shift, core_clk in capture.
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name       = "ring_out_*"
modes      = ["func", "shift", "capture"]
output_pct = [0, 40]

# The tester sees only the shift phase forwarded at the boundary, so the
# scan ports are timed at the pins against it.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_pct = [0, 40]
against   = "pin"

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0, 40]
against    = "pin"

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0, 40]
against   = "pin"

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture"]
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "capture"]
output_pct = [0, 40]

[[goal]]
figure = "bench_node_words_per_kcycle"
min    = 900

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Four partitions at 62% utilization (1.675 mm2 each), 40 um channels, a
# 300 um strip for the top's cells and SRAMs (0.305 mm2, 38% of the strip)
# and the 30 um tap margin give 8.15 mm2.
[[goal]]
figure = "die_area_um2"
max    = 8200000
