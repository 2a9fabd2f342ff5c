name,figure,value
genet_fmt,bench_egress_mbps,400
genet_fmt,bench_egress_mbps_65,400
genet_fmt,bench_egress_mbps_min,400
genet_fmt,bench_egress_mbps_random,400
genet_fmt,bench_packer_mbps,800
genet_fmt,cell_area_um2,516580
genet_fmt,core_area_um2,5.21538e+06
genet_fmt,die_area_um2,8.96835e+06
genet_fmt,excepted_endpoints,1412
genet_fmt,exceptions,17
genet_fmt,hold_slack_ns,0.073726
genet_fmt,max_delays_ns,10
genet_fmt,period_ns,10
genet_fmt,power_mw,47.8173
genet_fmt,setup_slack_ns,0.246152
genet_fmt,synth_cells,20970
genet_fmt,timed_endpoints,34424
genet_fmt,wire_length_um,3.5936e+06
