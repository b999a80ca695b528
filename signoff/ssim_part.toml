include = "signoff/ssim_part.limits.toml"
design = "designs/ssim_part.json"
patience = 2

[files]
synth = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/1_synth.v"
odb   = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/6_final.odb"
gds   = "build/ssim_part/results/ihp-sg13g2/ssim_part/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/ssim_part/ssim_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ssim_part/ssim_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"
