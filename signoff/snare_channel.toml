# --------------------------------------------------------------------------
# snare_channel.toml
# Sign-off configuration of the channel partition
# --------------------------------------------------------------------------

include = "signoff/snare_channel.limits.toml"
design  = "designs/snare_channel.json"

[files]
synth = "build/snare_channel/results/ihp-sg13g2/snare_channel/base/1_2_yosys.v"
def   = "build/snare_channel/results/ihp-sg13g2/snare_channel/base/6_final.def"
gds   = "build/snare_channel/results/ihp-sg13g2/snare_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/snare_channel_func.sdc", "constraints/snare_channel_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snare_channel_shift.sdc", "constraints/snare_channel_ports.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/snare_channel_capture.sdc", "constraints/snare_channel_ports.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets of the partition, as derived in its constraints
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name     = "in_*"
input_ns = [0.1, 1.0]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "*"
input_ns  = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 10
