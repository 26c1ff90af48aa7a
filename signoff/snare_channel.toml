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
input_ns = [0.1, 4.0]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 4.0]

# The hit loop's budgets leave the top 3.79 ns between the partition's
# hit outputs and hit_ready.
[[timing.port]]
name      = "hit_ready"
input_ns  = [0.1, 5.4]

[[timing.port]]
name      = "hit_*"
output_ns = [0.0, 6.2]

[[timing.port]]
name      = "*"
input_ns  = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The top's hit buffer sits in the bench around the partition.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Structure, crossings and scan
# ----------------------------------------------------------------------------

# A scanner holds four reads, so bit 2 of the slot field is 0 in every
# request tag and nothing reads it on the way back.
[[allow]]
what   = "unread_input"
names  = ["fetch_ret_tag[2]"]
reason = "four reads per scanner leave the top bit of the three-bit slot field at 0"

# The core reset is asserted at once and released through the partition's
# own two-flop synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stages"]
reason = "asynchronous assertion, release through two flops in the partition"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The functional peak of the top's workload: all channels streaming and
# every walker fetching.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The command-guard bench drives the partition alone through arms and
# releases during a search, which the top's command order never sends.
[[extra_bench]]
top   = "command_guard_tb"
files = ["tests/eco/command_guard_tb.sv"]
