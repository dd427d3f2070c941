name,figure,value
cvo_slice,bench_mpixel_per_s,78.1
cvo_slice,cell_area_um2,5077.09
cvo_slice,core_area_um2,33616.8
cvo_slice,die_area_um2,35225.3
cvo_slice,excepted_endpoints,0
cvo_slice,exceptions,4
cvo_slice,hold_slack_ns,0.002042
cvo_slice,period_ns,1
cvo_slice,power_mw,41.8985
cvo_slice,setup_slack_ns,0.104806
cvo_slice,synth_cells,30319
cvo_slice,timed_endpoints,23260
cvo_slice,wire_length_um,452769
cvo_top,bench_mpixel_per_s,78.1
cvo_top,cell_area_um2,4620.75
cvo_top,core_area_um2,340815
cvo_top,die_area_um2,346119
cvo_top,excepted_endpoints,608
cvo_top,exceptions,22
cvo_top,hold_slack_ns,0.00018
cvo_top,max_delays_ns,1
cvo_top,period_ns,1
cvo_top,power_mw,343.439
cvo_top,setup_slack_ns,0.056841
cvo_top,synth_cells,14536
cvo_top,timed_endpoints,21939
cvo_top,wire_length_um,500899
