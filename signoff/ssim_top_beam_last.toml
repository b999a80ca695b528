include  = "signoff/ssim_top.limits.toml"
design   = "eco/beam_last/design.json"
name     = "ssim_top_beam_last"
patience = 4

# Release 1.1: the beam_last ECO on the routed top of release 1.0. The
# design description names the patched copy that make eco-source writes.
[vars]
variant = "beam_last"

[files]
synth = "build/eco/beam_last/synth/results/ihp-sg13g2/ssim_top/base/1_2_yosys.v"
odb   = "build/ssim_top/results/ihp-sg13g2/ssim_top/$variant/6_final.odb"
gds   = "build/ssim_top/results/ihp-sg13g2/ssim_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ssim_top/ssim_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ssim_top/ssim_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Hardened partition, placed four times
[[macro]]
name = "ssim_part"
lef  = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/ssim_part.lef"
gds  = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/6_final.gds"
lib  = { slow = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/ssim_part_slow.lib", typical = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/ssim_part_typ.lib", fast = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/ssim_part_fast.lib" }

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports in the functional mode, where they carry no function
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode: the tester's budgets are no easier than the tile stream's
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# ============================================================
# Clock-domain crossings
# ============================================================

# Register port handshake: the request and the acknowledge each cross
# through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge_core.bridge_acknowledge", "u_reg_bridge_reg.bridge_request"]
reason = "four-phase handshake of the register port, each direction through ssim_sync"

# Each reset port enters its own reset synchronizer: asserted at once,
# released on its clock
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
modes  = ["func"]
reason = "clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg.first_stage", "u_reset_reg.second_stage"]
modes  = ["func"]
reason = "clk_reg reset synchronizer"

# Each half of the handshake takes a copy of the other domain's reset
# through a two-flop synchronizer and clears itself synchronously
[[crossing]]
scheme = "reset"
from   = ["u_reset_core.second_stage", "u_reset_reg.second_stage"]
modes  = ["func"]
reason = "other domain's synchronized reset, synchronized again as a synchronous clear of the handshake half"

# Held request and read data: stable for the whole handshake, used only in
# states entered from a synchronizer's output
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge_reg.held_write", "u_reg_bridge_reg.held_address", "u_reg_bridge_reg.held_write_data"]
reason = "held by the clk_reg half from the accepted request until the acknowledge has crossed back; the clk_core half uses them only in ACCESS, entered from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge_core.core_read_data"]
to     = ["u_reg_bridge_reg.reg_rdata"]
reason = "written only in ACCESS and sampled by the clk_reg half after the synchronized acknowledge"

# ============================================================
# ECO against release 1.0
# ============================================================

# Release 1.0's signed-off top. The clock tree is not kept: the three new
# registers join existing leaf nets of clk_core's gated branches as sinks.
[frozen]
start  = "build/ssim_top/results/ihp-sg13g2/ssim_top/eco/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "functional ECO for CONFIG.BEAM_LAST on the release 1.0 top; the clock tree gains three sinks"

# Size of the ECO. The cell bound is the difference between the patched
# and the frozen synthesized netlists (30,228 against 30,201 cells).
[[goal]]
figure = "cells_added"
max    = 27

[[goal]]
figure = "cells_moved"
max    = 0

# The script rewires 41 nets; the detailed router moves some neighbours'
# wires to clear its conflicts, 210 nets in all on the edit. The bound
# leaves room for the repair round.
[[goal]]
figure = "nets_rerouted"
max    = 250
