name,figure,value
encap_slice,bench_headers_per_kcycle,1000
encap_slice,cell_area_um2,1201.81
encap_slice,core_area_um2,17372.4
encap_slice,die_area_um2,17977.1
encap_slice,excepted_endpoints,0
encap_slice,exceptions,4
encap_slice,hold_slack_ns,0.004077
encap_slice,period_ns,0.83333
encap_slice,power_mw,75.7654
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
encap_slice-eco,power_mw,75.7784
encap_slice-eco,setup_slack_ns,0.010266
encap_slice-eco,synth_cells,5930
encap_slice-eco,timed_endpoints,9444
encap_slice-eco,wire_length_um,148702
