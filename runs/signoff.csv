name,figure,value
snowfinch_det,bench_overhead_cycles,13
snowfinch_det,cell_area_um2,1.75532e+06
snowfinch_det,core_area_um2,4.91475e+06
snowfinch_det,die_area_um2,5.01855e+06
snowfinch_det,excepted_endpoints,12546
snowfinch_det,exceptions,8
snowfinch_det,hold_slack_ns,0.084749
snowfinch_det,max_delays_ns,48.333
snowfinch_det,period_ns,8.333
snowfinch_det,power_mw,148.389
snowfinch_det,setup_slack_ns,0.067987
snowfinch_det,synth_cells,213748
snowfinch_det,timed_endpoints,36684
snowfinch_det,wire_length_um,6.13739e+06
snowfinch_det_revb,bench_overhead_cycles,13
snowfinch_det_revb,cell_area_um2,1.75532e+06
snowfinch_det_revb,core_area_um2,4.91475e+06
snowfinch_det_revb,die_area_um2,5.01855e+06
snowfinch_det_revb,excepted_endpoints,12546
snowfinch_det_revb,exceptions,8
snowfinch_det_revb,hold_slack_ns,0.084749
snowfinch_det_revb,max_delays_ns,48.333
snowfinch_det_revb,period_ns,8.333
snowfinch_det_revb,power_mw,148.44
snowfinch_det_revb,setup_slack_ns,0.067721
snowfinch_det_revb,synth_cells,213748
snowfinch_det_revb,timed_endpoints,36684
snowfinch_det_revb,wire_length_um,6.15408e+06
