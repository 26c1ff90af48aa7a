# ============================================================================
# snare_top_eco.toml
# Sign-off of the top with the changed partition
# ============================================================================

include = "signoff/snare_top.limits.toml"
design  = "designs/snare_top_eco.json"

# The merged die takes the main DRC rules about half an hour.
patience = 2

# Release 1.2's top is signed off again as it stands, with the changed
# partition's views and a GDS merged again with the changed partition.
[files]
synth = "build/snare_top/results/ihp-sg13g2/snare_top/base/1_2_yosys.v"
def   = "build/snare_top/results/ihp-sg13g2/snare_top/eco/6_final.def"
gds   = "build/snare_top/results/ihp-sg13g2/snare_top/eco/6_final.gds"

# The top's netlist, ports and clock tree stay as release 1.2 left them.
# The start is release 1.2's final netlist, because the command refuses a
# layout start that equals the final layout, so this table covers the
# netlist only. The layout is covered by make eco-compare, which holds the
# merged GDS to release 1.2's outside the partition's four placements and
# the partition's cell to the change's mask list, and by make
# eco-top-unchanged, which holds the top's DEF and netlist to release 1.2's.
[frozen]
start  = "build/snare_top/results/ihp-sg13g2/snare_top/base/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.4 changes only the partition, in metal"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/snare_top_func.sdc", "constraints/snare_top_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snare_top_shift.sdc", "constraints/snare_top_ports.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/snare_top_capture.sdc", "constraints/snare_top_ports.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the specification's modes
# ----------------------------------------------------------------------------

# Every port keeps a budget in every mode. Where the specification gives
# none, the stream ports keep their functional budgets against phase 0 in
# shift.
[[timing.port]]
name     = "in*"
modes    = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name      = "out*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "mem_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# In capture the divider keeps running and scan_ph0 forwards its phase 0,
# a quarter of scan_clk.
[[timing.clock]]
name           = "scan_ph0_out"
modes          = ["capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

# In shift the divider's two bits are clocks of their own, which time the
# phase gates' enable, a quarter of scan_clk.
[[timing.clock]]
name           = "shift_div*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

# scan_clk keeps running through capture.
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.05, 0.23]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's own SRAMs are named at both levels.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The channel partition is hardened once and placed four times.
[[macro]]
name   = "snare_channel"
report = "build/signoff/snare_channel_eco/report.json"
lef    = "$channel_views/snare_channel.lef"
gds    = "$channel_views/snare_channel.gds"
lib    = { slow = "$channel_views/snare_channel_slow.lib", typical = "$channel_views/snare_channel_typ.lib", fast = "$channel_views/snare_channel_fast.lib" }

[vars]
channel_views = "build/snare_channel/views_eco"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's four chains are stitched after global placement, so their
# ports only reach flops in the layout.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
stage  = "layout"
reason = "the top chains are stitched by location after global placement; compared in functional mode, with scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The functional peak: the workload's window with all four channels
# streaming and every walker fetching, never the whole run's average.
[power]
workload = "test=workload"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Each chain that passes from one shift phase to the next, or from the core
# clock's flops to the ring clock's, goes through a lockup latch, open while
# the launching clock is low.
[[allow]]
what   = "latch"
names  = ["g_hop*.u_lockup.u_latch", "scan_lockup_*"]
reason = "lockup latches of the scan chains between phases and clock roots"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test modes come first: test_mode holds both resets inactive there.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset.stages", "u_ring_reset.stages"]
modes  = ["shift", "capture"]
reason = "test_mode holds the resets inactive in shift and capture"

# The flops' scan enable comes from scan_clk flops. The OCC takes its fall
# through a two-flop synchronizer, and the capture flops see it settled,
# because the first capture pulse comes at least four core cycles after
# that synchronized fall.
[[crossing]]
scheme = "other"
from   = ["u_test_ctrl.shift_on", "u_test_ctrl.shift_on_delayed"]
to     = ["u_test_ctrl.u_enable_sync.first"]
modes  = ["shift", "capture"]
reason = "scan enable into the OCC's two-flop synchronizer on core_clk; the OR of the two flops cannot glitch, because they change on different falling scan_clk edges, one period apart"

[[crossing]]
scheme = "other"
from   = ["u_test_ctrl.shift_on", "u_test_ctrl.shift_on_delayed"]
to     = ["g_channel*.u_relay.*", "u_command.*", "u_hit_merger.*", "u_fetch_arbiter.*", "u_channel*"]
modes  = ["shift", "capture"]
reason = "the flops' scan enable reaches every scan flop and the partitions' scan_en, and is static from four core cycles before the first capture pulse; shift-capture run and test-control unit bench"

# Resets are asserted at once and released through two flops in their own
# domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stages"]
modes  = ["func"]
reason = "core reset, asynchronous assertion, two-flop release"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stages"]
modes  = ["func"]
reason = "ring reset, asynchronous assertion, two-flop release"

# Command, status and reset-clear handshakes between the ring and core
# domains cross as toggles and levels through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_command.u_cdc.command_toggle", "u_command.u_cdc.core_answer", "u_command.u_cdc.core_request", "u_command.u_cdc.ring_answer", "u_command.u_cdc.ring_request", "u_command.u_cdc.status_expected", "u_command.u_cdc.status_toggle"]
reason = "toggle and four-phase handshakes through two-flop synchronizers"

# The configuration copy and the status word are held from before their
# toggle changes until it has been seen, and are taken under the
# synchronized toggle.
[[crossing]]
scheme = "qualified"
from   = ["u_command.u_ring.copy_arm", "u_command.u_ring.copy_enable", "u_command.u_ring.copy_high", "u_command.u_ring.copy_low", "u_command.u_ring.copy_kinds", "u_command.u_ring.copy_base"]
reason = "configuration copy held while its command toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_command.u_cdc.status_snapshot"]
reason = "status word held while its toggle crosses"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core over the whole 8.3 mm2 of merged
# GDS, and their latch-up deck had not ended after two hours. The top runs
# the main rules only, as a release does above 10,000 cells. The
# partition's own runs include the extra rules.
[decks]
extra_rules = false
