name,figure,value
encap_slice,bench_headers_per_kcycle,1000
encap_slice,cell_area_um2,1201.81
encap_slice,core_area_um2,17372.4
encap_slice,die_area_um2,17977.1
encap_slice,excepted_endpoints,0
encap_slice,exceptions,4
encap_slice,hold_slack_ns,0.004077
encap_slice,period_ns,0.83333
encap_slice,power_mw,42.7654
encap_slice,setup_slack_ns,0.012069
encap_slice,synth_cells,5954
encap_slice,timed_endpoints,9442
encap_slice,wire_length_um,147149
encap_slice-eco,bench_headers_per_kcycle,1000
encap_slice-eco,cell_area_um2,1209.73
encap_slice-eco,core_area_um2,17372.4
encap_slice-eco,die_area_um2,17977.1
encap_slice-eco,excepted_endpoints,0
encap_slice-eco,exceptions,4
encap_slice-eco,hold_slack_ns,0.004016
encap_slice-eco,period_ns,0.83333
encap_slice-eco,power_mw,42.7784
encap_slice-eco,setup_slack_ns,0.010266
encap_slice-eco,synth_cells,5930
encap_slice-eco,timed_endpoints,9444
encap_slice-eco,wire_length_um,148702
srv6_encap,bench_headers_per_kcycle,1000
srv6_encap,cell_area_um2,3823.87
srv6_encap,core_area_um2,166844
srv6_encap,die_area_um2,169128
srv6_encap,excepted_endpoints,72
srv6_encap,exceptions,8
srv6_encap,hold_slack_ns,0.005138
srv6_encap,period_ns,0.83333
srv6_encap,power_mw,352.293
srv6_encap,setup_slack_ns,0.012152
srv6_encap,synth_cells,16508
srv6_encap,timed_endpoints,22758
srv6_encap,wire_length_um,587700
srv6_encap-eco,bench_headers_per_kcycle,1000
srv6_encap-eco,cell_area_um2,3823.87
srv6_encap-eco,core_area_um2,166844
srv6_encap-eco,die_area_um2,169128
srv6_encap-eco,excepted_endpoints,72
srv6_encap-eco,exceptions,8
srv6_encap-eco,hold_slack_ns,0.005138
srv6_encap-eco,period_ns,0.83333
srv6_encap-eco,power_mw,352.396
srv6_encap-eco,setup_slack_ns,0.012151
srv6_encap-eco,synth_cells,16508
srv6_encap-eco,timed_endpoints,22758
srv6_encap-eco,wire_length_um,587700
