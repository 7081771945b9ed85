name,figure,value
shad_rroi,bench_crop_cycles,197
shad_rroi,bench_cycles,267392
shad_rroi,bench_frame_crop_cycles,211
shad_rroi,bench_sampler_lanes,1
shad_rroi,cell_area_um2,14984.1
shad_rroi,core_area_um2,36119.5
shad_rroi,crop_lane_cycles,197
shad_rroi,die_area_um2,37735.1
shad_rroi,excepted_endpoints,320
shad_rroi,exceptions,18
shad_rroi,hold_slack_ns,0.007432
shad_rroi,max_delays_ns,1
shad_rroi,period_ns,1
shad_rroi,power_mw,61.7774
shad_rroi,setup_slack_ns,0.008624
shad_rroi,synth_cells,99810
shad_rroi,timed_endpoints,40162
shad_rroi,wire_length_um,590730
