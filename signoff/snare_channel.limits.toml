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
