name,figure,value
genet_fmt,bench_egress_mbps,400
genet_fmt,bench_packer_mbps,800
genet_fmt,cell_area_um2,560045
genet_fmt,core_area_um2,5.21538e+06
genet_fmt,die_area_um2,8.96835e+06
genet_fmt,excepted_endpoints,1412
genet_fmt,exceptions,17
genet_fmt,hold_slack_ns,-0.418038
genet_fmt,max_delays_ns,10
genet_fmt,period_ns,10
genet_fmt,power_mw,49.2247
genet_fmt,setup_slack_ns,-0.336257
genet_fmt,synth_cells,20692
genet_fmt,timed_endpoints,34392
genet_fmt,wire_length_um,3.4576e+06
