run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
ssim_part_place_scan,ssim_part,place,0.00,0.00,-0.21,,,299269,a0d4a6b with uncommitted flow changes
ssim_part_cts_repair,ssim_part,cts,0.00,0.00,0.05,,,,a0d4a6b with uncommitted flow changes
ssim_part_route_first,ssim_part,grt,0.00,0.00,0.05,0,,323205,a0d4a6b with uncommitted flow changes
ssim_part_route_first,ssim_part,signoff,-0.087,-0.122,-0.023,0,0,323260,a0d4a6b with uncommitted flow changes
ssim_part_route_margins,ssim_part,grt,-0.070,-0.097,0.10,0,,328006,a0d4a6b with uncommitted flow changes
ssim_part_route_margins,ssim_part,signoff,-0.035,-0.035,0.021,0,0,328016,a0d4a6b with uncommitted flow changes
ssim_part_place_first,ssim_part,place,0.00,0.00,-0.31,,,296622,fce7b53
ssim_top_place,ssim_top,place,0.00,0.00,-0.09,,,509364,139b455 (clean checkout)
ssim_part_route_wires,ssim_part,grt,0.00,0.00,0.10,0,,335904,c11538e with uncommitted changes to flow/common/cts_repair.tcl and flow/ssim_part/config.mk
ssim_part_signoff_full,ssim_part,signoff,-0.020,-0.020,0.035,0,0,335925,c11538e with uncommitted changes to flow/common/cts_repair.tcl and flow/ssim_part/config.mk
ssim_part_signoff_second,ssim_part,place,-0.03,-0.03,-0.22,,,299930,fe998fe
ssim_part_signoff_second,ssim_part,cts,0.08,0.00,0.10,,,321089,fe998fe
ssim_part_signoff_second,ssim_part,grt,0.056,,0.101,0,,339703,fe998fe
ssim_part_signoff_second,ssim_part,signoff,-0.232,-0.232,-0.002,0,0,339708,fe998fe
ssim_top_route_first,ssim_top,place,-0.01,-0.01,-0.05,,,519301,8f823bb
ssim_top_route_first,ssim_top,cts,-0.07,-0.09,0.10,,,590850,8f823bb
ssim_top_route_first,ssim_top,grt,0.051,0.00,0.100,0,,634563,8f823bb
ssim_top_route_first,ssim_top,signoff,-0.319,-0.602,-0.047,0,0,634601,8f823bb
ssim_part_signoff_pass,ssim_part,cts,-0.01,-0.01,0.10,,,,44c1c42
ssim_part_signoff_pass,ssim_part,grt,0.030,,0.100,0,,,44c1c42
ssim_part_signoff_pass,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,44c1c42
ssim_top_route_second,ssim_top,place,0.00,0.00,-0.04,,,519991,34bd946
ssim_top_route_second,ssim_top,cts,-0.01,-0.01,0.10,,,591520,34bd946
ssim_top_route_second,ssim_top,grt,0.050,0.00,0.100,0,,637673,34bd946
ssim_top_route_second,ssim_top,signoff,-0.079,-0.102,0.001,0,0,637680,34bd946
ssim_top_route_third,ssim_top,place,0.06,0.00,,,,,2d84b27
ssim_top_route_third,ssim_top,cts,-0.15,-0.27,0.10,,,,2d84b27
ssim_top_route_third,ssim_top,grt,0.055,0.00,0.100,0,,,2d84b27
ssim_top_route_third,ssim_top,eco_before,-0.311,,0.034,,0,,2d84b27
ssim_top_route_third,ssim_top,signoff,0.050,0.00,0.036,0,0,642151,2d84b27
release_1_0,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,c72f7df
release_1_0,ssim_top,signoff,0.050,0.00,0.036,0,0,642151,c72f7df
ssim_top_beam_last_eco,ssim_top_beam_last,signoff_first,0.034,0.00,0.036,0,0,642510,ddfdebd with uncommitted ECO changes
ssim_top_beam_last_eco,ssim_top_beam_last,eco_before,0.065,,0.036,,0,,215c99d
ssim_top_beam_last_eco,ssim_top_beam_last,signoff_partial,0.036,,0.036,,,642450,215c99d
release_1_1,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,07bf68e
release_1_1,ssim_top,signoff,0.050,0.00,0.036,0,0,642151,07bf68e
release_1_1,ssim_top_beam_last,signoff,0.036,0.00,0.036,0,0,642448,07bf68e
release_1_1_rebuild,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,254cf32
release_1_1_rebuild,ssim_top,signoff,0.050,0.00,0.036,0,0,642151,254cf32
release_1_1_rebuild,ssim_top_beam_last,signoff,0.036,0.00,0.036,0,0,642448,254cf32
ssim_top_2_0_place_first,ssim_top,place,-10.28,-1451.39,-0.16,,,,ad9e6ee
ssim_part_2_0_signoff,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,c1cbae8
ssim_top_2_0_place_default,ssim_top,place,-1.72,-24.44,-0.08,,,,c1cbae8
ssim_top_2_0_place_constants,ssim_top,place,-2.36,-11.21,-0.12,,,,97052f2
ssim_top_2_0_place_second,ssim_top,place,0.00,0.00,-0.09,,,,a428de5
ssim_top_2_0_layout_first,ssim_top,signoff,-0.032,-0.03,0.020,0,0,584322,1e9fec7
release_2_0,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,1d6e72f
release_2_0,ssim_top,place,0.04,0.00,,,,,1d6e72f
release_2_0,ssim_top,cts,0.02,0.00,0.10,,,,1d6e72f
release_2_0,ssim_top,grt,-0.053,-0.10,,0,,,1d6e72f
release_2_0,ssim_top,signoff,0.033,0.00,0.022,0,0,532817,1d6e72f
release_2_0_1,ssim_part,signoff,0.012,0.00,0.028,0,0,341896,76897fd
release_2_0_1,ssim_top,eco_round1_input,-0.223,,-0.003,,,,76897fd
release_2_0_1,ssim_top,eco_round2_input,0.028,,0.019,,,,76897fd
release_2_0_1,ssim_top,signoff,0.104,0.00,0.022,0,0,532844,76897fd
ssim_top_tile_ready,ssim_top,eco_round1_input,-0.400,,0.026,,,,7260adb
ssim_top_tile_ready,ssim_top,eco_round2_input,-0.130,,0.024,,,,7260adb
ssim_top_tile_ready,ssim_top,signoff,0.037,0.00,0.024,0,0,545245,7260adb
ssim_top_area,ssim_top,downsize_input,0.037,,0.024,,,,baca3ac
ssim_top_area,ssim_top,restore_input,-0.032,,0.028,,,,baca3ac
ssim_top_area,ssim_top,signoff,0.031,0.00,0.028,0,0,538733,baca3ac
