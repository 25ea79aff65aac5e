name,figure,value
evb_slice,bench_in_gbps,8
evb_slice,bench_latency_ns,279.1
evb_slice,bench_out_gbps,8
evb_slice,cell_area_um2,898617
evb_slice,core_area_um2,8.22231e+06
evb_slice,die_area_um2,8.37943e+06
evb_slice,excepted_endpoints,1180
evb_slice,exceptions,12
evb_slice,hold_slack_ns,0.02743
evb_slice,max_delays_ns,12.8
evb_slice,period_ns,12.8
evb_slice,power_mw,183.255
evb_slice,setup_slack_ns,0.257186
evb_slice,synth_cells,49479
evb_slice,timed_endpoints,69742
evb_slice,wire_length_um,6.43631e+06
