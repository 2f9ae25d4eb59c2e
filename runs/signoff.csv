name,figure,value
rmp,bench_credit_turnaround_cycles,2
rmp,bench_drain_cycles_per_vector,32
rmp,bench_drain_cycles_per_vector_rt127,67.64
rmp,bench_return_to_drain_cycles,5
rmp,cell_area_um2,10116.2
rmp,core_area_um2,24120
rmp,die_area_um2,25547
rmp,excepted_endpoints,740
rmp,exceptions,14
rmp,hold_slack_ns,0.011764
rmp,max_delays_ns,0.888888
rmp,period_ns,0.888888
rmp,power_mw,76.9575
rmp,setup_slack_ns,0.017822
rmp,synth_cells,62043
rmp,timed_endpoints,46092
rmp,wire_length_um,506849
rmp_respin,bench_credit_turnaround_cycles,2
rmp_respin,bench_drain_cycles_per_vector,32
rmp_respin,bench_drain_cycles_per_vector_rt127,67.64
rmp_respin,bench_return_to_drain_cycles,5
rmp_respin,cell_area_um2,10116.2
rmp_respin,core_area_um2,24120
rmp_respin,die_area_um2,25547
rmp_respin,excepted_endpoints,744
rmp_respin,exceptions,14
rmp_respin,hold_slack_ns,0.011764
rmp_respin,max_delays_ns,0.888888
rmp_respin,period_ns,0.888888
rmp_respin,power_mw,76.9733
rmp_respin,setup_slack_ns,0.017793
rmp_respin,synth_cells,61413
rmp_respin,timed_endpoints,46094
rmp_respin,wire_length_um,507809
