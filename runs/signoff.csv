name,figure,value
ssim_part,bench_burst_cycles,12907
ssim_part,bench_isolated_burst_cycles,13416
ssim_part,cell_area_um2,341896
ssim_part,core_area_um2,929562
ssim_part,die_area_um2,946890
ssim_part,excepted_endpoints,0
ssim_part,exceptions,3
ssim_part,hold_slack_ns,0.027905
ssim_part,period_ns,8.695
ssim_part,power_mw,15.0378
ssim_part,setup_slack_ns,0.01215
ssim_part,synth_cells,22404
ssim_part,timed_endpoints,7508
ssim_part,wire_length_um,1.12836e+06
ssim_top,bench_burst_cycles,12907
ssim_top,bench_isolated_burst_cycles,13416
ssim_top,cell_area_um2,538733
ssim_top,core_area_um2,5.93676e+06
ssim_top,die_area_um2,6.15402e+06
ssim_top,excepted_endpoints,8812
ssim_top,exceptions,16
ssim_top,hold_slack_ns,0.028067
ssim_top,max_delays_ns,48.695
ssim_top,period_ns,8.695
ssim_top,power_mw,88.3272
ssim_top,setup_slack_ns,0.031497
ssim_top,synth_cells,24921
ssim_top,timed_endpoints,23193
ssim_top,wire_length_um,2.64523e+06
ssim_top_beam_last,bench_burst_cycles,12908
ssim_top_beam_last,bench_isolated_burst_cycles,13417
ssim_top_beam_last,cell_area_um2,642448
ssim_top_beam_last,core_area_um2,5.93676e+06
ssim_top_beam_last,die_area_um2,6.15402e+06
ssim_top_beam_last,excepted_endpoints,8854
ssim_top_beam_last,exceptions,16
ssim_top_beam_last,hold_slack_ns,0.036008
ssim_top_beam_last,max_delays_ns,48.695
ssim_top_beam_last,period_ns,8.695
ssim_top_beam_last,power_mw,96.8338
ssim_top_beam_last,setup_slack_ns,0.035938
ssim_top_beam_last,synth_cells,30228
ssim_top_beam_last,timed_endpoints,23343
ssim_top_beam_last,wire_length_um,2.49209e+06
