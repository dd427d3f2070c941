name,figure,value
cvo_slice,bench_mpixel_per_s,78.1
cvo_slice,cell_area_um2,4976.82
cvo_slice,core_area_um2,33616.8
cvo_slice,die_area_um2,35225.3
cvo_slice,excepted_endpoints,0
cvo_slice,exceptions,4
cvo_slice,hold_slack_ns,0.005674
cvo_slice,period_ns,1
cvo_slice,power_mw,41.2013
cvo_slice,setup_slack_ns,0.008597
cvo_slice,synth_cells,30345
cvo_slice,timed_endpoints,22640
cvo_slice,wire_length_um,461848
