# --------------------------------------------------------------------------
# snare_channel.limits.toml
# Specification limits of the channel partition
# --------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "shift_clk"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# 62% utilization of the routed cells (637,085 um2) and the four SRAMs
# (401,183 um2) gives 1.675 mm2; the bound leaves room for whole rows.
[[goal]]
figure = "die_area_um2"
max    = 1690000
