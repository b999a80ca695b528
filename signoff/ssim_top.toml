include = "signoff/ssim_top.limits.toml"
design = "design.json"
patience = 4

# The layout is the ECO's output; the ECO reads the base run's (-D
# variant=base)
[vars]
variant = "eco"

[files]
synth = "build/ssim_top/results/ihp-sg13g2/ssim_top/base/1_2_yosys.v"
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
# Release 2.0: release 1.1's footprint, lean lanes
# ============================================================

# The top is placed and routed again from synthesis. The extract holds
# release 1.1's die area, rows, pins and the eight macros, written by
# scripts/frozen_extract.py from its routed DEF.
[frozen]
start  = "signoff/ssim_top_1_1_footprint.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 2.0 keeps release 1.1's outline, pins, pin order and the places of the partitions and tile-store SRAMs"

# Synthesized cells of the top without the partitions (release 1.1:
# 30,228; the specification's estimate is 13,000)
[[goal]]
figure = "synth_cells"
max    = 18000

# Standard-cell area after layout (release 1.1: 642,448 um2)
[[goal]]
figure = "cell_area_um2"
max    = 540000

# Workload power with the partitions' own runs. The bound is release
# 1.1's power on release 2.0's bench less a tenth of the top's own share:
# 'signoff run signoff/ssim_top.toml --only power -D variant=beam_last'
# on release 1.1's routed top (hashes as runs/layout_hashes.txt), at
# commit c1cbae8 after the partition's sign-off there, gave 96.439 mW,
# of which the four partitions 60.152 mW (15.038 each) and the top
# 36.287 mW: 96.439 - 3.629 = 92.810 mW (runs/ssim_top_2_0.rst).
[[goal]]
figure = "power_mw"
max    = 92.81
