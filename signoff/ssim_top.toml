include = "signoff/ssim_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ssim_top/results/ihp-sg13g2/ssim_top/base/1_2_yosys.v"
odb   = "build/ssim_top/results/ihp-sg13g2/ssim_top/base/6_final.odb"
gds   = "build/ssim_top/results/ihp-sg13g2/ssim_top/base/6_final.gds"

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
