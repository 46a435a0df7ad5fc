name,figure,value
csu,bench_cycles_per_atom,16
csu,bench_idle_end_ns,2295.4
csu,bench_idle_start_ns,161.798
csu,bench_odd_atom_cycles,28
csu,bench_readout_cycles_per_beat,1
csu,bench_updates_per_cycle,4
csu,bench_workload_end_ns,4606.35
csu,bench_workload_start_ns,129.35
csu,cell_area_um2,12171.4
csu,core_area_um2,29589.2
csu,die_area_um2,31106.5
csu,excepted_endpoints,8
csu,exceptions,4
csu,hold_slack_ns,0.002175
csu,max_delays_ns,0.4
csu,period_ns,0.889
csu,power_mw,43.9226
csu,setup_slack_ns,0.030557
csu,synth_cells,92961
csu,timed_endpoints,40688
csu,update_slots_per_atom,64
csu,wire_length_um,385818
csu_revision,bench_cycles_per_atom,16
csu_revision,bench_idle_end_ns,2295.4
csu_revision,bench_idle_start_ns,161.798
csu_revision,bench_odd_atom_cycles,28
csu_revision,bench_readout_cycles_per_beat,1
csu_revision,bench_updates_per_cycle,4
csu_revision,bench_workload_end_ns,4606.35
csu_revision,bench_workload_start_ns,129.35
csu_revision,cell_area_um2,12172.3
csu_revision,core_area_um2,29589.2
csu_revision,die_area_um2,31106.5
csu_revision,excepted_endpoints,8
csu_revision,exceptions,4
csu_revision,hold_slack_ns,0.00268
csu_revision,max_delays_ns,0.4
csu_revision,period_ns,0.889
csu_revision,power_mw,43.9227
csu_revision,setup_slack_ns,0.03062
csu_revision,synth_cells,92952
csu_revision,timed_endpoints,40688
csu_revision,update_slots_per_atom,64
csu_revision,wire_length_um,385890
