name,figure,value
encap_slice,bench_headers_per_kcycle,1000
encap_slice,cell_area_um2,1217.46
encap_slice,core_area_um2,17403.2
encap_slice,die_area_um2,18008.6
encap_slice,excepted_endpoints,0
encap_slice,exceptions,4
encap_slice,hold_slack_ns,0.005265
encap_slice,period_ns,0.83333
encap_slice,power_mw,14.6434
encap_slice,setup_slack_ns,0.018431
encap_slice,synth_cells,5945
encap_slice,timed_endpoints,9464
encap_slice,wire_length_um,152712
encap_slice-eco,bench_headers_per_kcycle,1000
encap_slice-eco,cell_area_um2,1227.02
encap_slice-eco,core_area_um2,17403.2
encap_slice-eco,die_area_um2,18008.6
encap_slice-eco,excepted_endpoints,0
encap_slice-eco,exceptions,4
encap_slice-eco,hold_slack_ns,0.005265
encap_slice-eco,period_ns,0.83333
encap_slice-eco,power_mw,14.6563
encap_slice-eco,setup_slack_ns,1.5e-05
encap_slice-eco,synth_cells,6020
encap_slice-eco,timed_endpoints,9466
encap_slice-eco,wire_length_um,154104
srv6_encap,bench_headers_per_kcycle,1000
srv6_encap,cell_area_um2,3818.75
srv6_encap,core_area_um2,167123
srv6_encap,die_area_um2,169408
srv6_encap,excepted_endpoints,72
srv6_encap,exceptions,8
srv6_encap,hold_slack_ns,0.005158
srv6_encap,period_ns,0.83333
srv6_encap,power_mw,127.405
srv6_encap,setup_slack_ns,0.023127
srv6_encap,synth_cells,16508
srv6_encap,timed_endpoints,22758
srv6_encap,wire_length_um,597687
srv6_encap-eco,bench_headers_per_kcycle,1000
srv6_encap-eco,cell_area_um2,3818.75
srv6_encap-eco,core_area_um2,167123
srv6_encap-eco,die_area_um2,169408
srv6_encap-eco,excepted_endpoints,72
srv6_encap-eco,exceptions,8
srv6_encap-eco,hold_slack_ns,0.005158
srv6_encap-eco,period_ns,0.83333
srv6_encap-eco,power_mw,127.507
srv6_encap-eco,setup_slack_ns,0.023128
srv6_encap-eco,synth_cells,16508
srv6_encap-eco,timed_endpoints,22758
srv6_encap-eco,wire_length_um,597687
