name,figure,value
band,bench_chunk_cycles,16
band,bench_clocks_set_ns,103370
band,cell_area_um2,6256
band,core_area_um2,16527.7
band,die_area_um2,17091.2
band,excepted_endpoints,396
band,exceptions,10
band,hold_slack_ns,0.006515
band,max_delays_ns,21.111
band,period_ns,1.111
band,power_mw,26.0647
band,setup_slack_ns,0.020136
band,synth_cells,36813
band,timed_endpoints,32187
band,wire_length_um,214574
band_b,bench_chunk_cycles,16
band_b,bench_clocks_set_ns,103370
band_b,cell_area_um2,6256
band_b,core_area_um2,16527.7
band_b,die_area_um2,17091.2
band_b,excepted_endpoints,396
band_b,exceptions,10
band_b,hold_slack_ns,0.006731
band_b,max_delays_ns,21.111
band_b,period_ns,1.111
band_b,power_mw,26.0658
band_b,setup_slack_ns,0.020127
band_b,synth_cells,36753
band_b,timed_endpoints,32189
band_b,wire_length_um,215297
trestle,bench_chunk_cycles,16
trestle,bench_clocks_set_ns,425470
trestle,bench_code_latency,4
trestle,cell_area_um2,4654.97
trestle,core_area_um2,165970
trestle,die_area_um2,167896
trestle,excepted_endpoints,672
trestle,exceptions,23
trestle,hold_slack_ns,0.00454
trestle,max_delays_ns,21.111
trestle,period_ns,1.111
trestle,power_mw,178.703
trestle,setup_slack_ns,0.027188
trestle,synth_cells,20969
trestle,timed_endpoints,30566
trestle,wire_length_um,402400
trestle_b,bench_chunk_cycles,16
trestle_b,bench_clocks_set_ns,425470
trestle_b,bench_code_latency,4
trestle_b,cell_area_um2,4654.97
trestle_b,core_area_um2,165970
trestle_b,die_area_um2,167896
trestle_b,excepted_endpoints,672
trestle_b,exceptions,23
trestle_b,hold_slack_ns,0.00454
trestle_b,max_delays_ns,21.111
trestle_b,period_ns,1.111
trestle_b,power_mw,178.708
trestle_b,setup_slack_ns,0.027188
trestle_b,synth_cells,20969
trestle_b,timed_endpoints,30566
trestle_b,wire_length_um,402400
