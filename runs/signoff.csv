name,figure,value
kutno_uwd,bench_detect_latency_cycles,11
kutno_uwd,bench_estimate_cycles,99
kutno_uwd,bench_ingest_pct,100
kutno_uwd,cell_area_um2,704676
kutno_uwd,core_area_um2,5.14761e+06
kutno_uwd,die_area_um2,5.24872e+06
kutno_uwd,excepted_endpoints,8
kutno_uwd,exceptions,5
kutno_uwd,hold_slack_ns,0.026577
kutno_uwd,max_delays_ns,5
kutno_uwd,period_ns,12.5
kutno_uwd,power_mw,140.529
kutno_uwd,setup_slack_ns,0.471103
kutno_uwd,synth_cells,59104
kutno_uwd,timed_endpoints,66907
kutno_uwd,wire_length_um,2.74195e+06
kutno_uwd-a1,bench_detect_latency_cycles,11
kutno_uwd-a1,bench_estimate_cycles,99
kutno_uwd-a1,bench_ingest_pct,100
kutno_uwd-a1,cell_area_um2,704676
kutno_uwd-a1,core_area_um2,5.14761e+06
kutno_uwd-a1,die_area_um2,5.24872e+06
kutno_uwd-a1,excepted_endpoints,8
kutno_uwd-a1,exceptions,5
kutno_uwd-a1,hold_slack_ns,0.026348
kutno_uwd-a1,max_delays_ns,5
kutno_uwd-a1,period_ns,12.5
kutno_uwd-a1,power_mw,140.539
kutno_uwd-a1,setup_slack_ns,0.019868
kutno_uwd-a1,synth_cells,59207
kutno_uwd-a1,timed_endpoints,66931
kutno_uwd-a1,wire_length_um,2.75991e+06
kutno_uwd-eco,bench_detect_latency_cycles,11
kutno_uwd-eco,bench_estimate_cycles,99
kutno_uwd-eco,bench_ingest_pct,100
kutno_uwd-eco,cell_area_um2,712850
kutno_uwd-eco,core_area_um2,5.14761e+06
kutno_uwd-eco,die_area_um2,5.24872e+06
kutno_uwd-eco,excepted_endpoints,8
kutno_uwd-eco,exceptions,5
kutno_uwd-eco,hold_slack_ns,0.00584
kutno_uwd-eco,max_delays_ns,5
kutno_uwd-eco,period_ns,12.5
kutno_uwd-eco,power_mw,140.803
kutno_uwd-eco,setup_slack_ns,0.477687
kutno_uwd-eco,synth_cells,62729
kutno_uwd-eco,timed_endpoints,66907
kutno_uwd-eco,wire_length_um,2.73731e+06
