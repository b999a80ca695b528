include = "signoff/ssim_part.limits.toml"
design = "designs/ssim_part.json"
patience = 2

[files]
synth = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/1_2_yosys.v"
odb   = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/6_final.odb"
gds   = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ssim_part/ssim_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ssim_part/ssim_part_shift.sdc"]

# Partition budgets: half of each mode's period on either side of the port,
# since every partition port is registered inside and outside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.348]
output_ns = [0.0, 4.348]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# The partition is tested where it stands, in the top-level bench, which
# also builds the tile store
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Every clock gate opens on scan_en alone, and the partition holds no
# reset synchronizer for test_mode to bypass
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates open on scan_en alone and it holds no reset synchronizer"
