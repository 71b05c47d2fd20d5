name,figure,value
chameleon_dcmp,bench_cycles,59181
chameleon_dcmp,bench_output_bytes_per_cycle,13.289
chameleon_dcmp,bench_workload_chunk_bytes,65536
chameleon_dcmp,bench_workload_compression_ratio,1.9989
chameleon_dcmp,cell_area_um2,24940.8
chameleon_dcmp,core_area_um2,128519
chameleon_dcmp,die_area_um2,131721
chameleon_dcmp,excepted_endpoints,1812
chameleon_dcmp,exceptions,7
chameleon_dcmp,hold_slack_ns,0.01083
chameleon_dcmp,max_delays_ns,0.9
chameleon_dcmp,period_ns,0.9
chameleon_dcmp,power_mw,219.381
chameleon_dcmp,setup_slack_ns,0.025027
chameleon_dcmp,synth_cells,139425
chameleon_dcmp,timed_endpoints,139638
chameleon_dcmp,wire_length_um,2.70772e+06
chameleon_dcmp4,bench_cycles,29318
chameleon_dcmp4,bench_output_bytes_per_cycle,26.824
chameleon_dcmp4,bench_workload_chunk_bytes,65536
chameleon_dcmp4,bench_workload_compression_ratio,1.9989
chameleon_dcmp4,cell_area_um2,11868.9
chameleon_dcmp4,core_area_um2,244355
chameleon_dcmp4,die_area_um2,248785
chameleon_dcmp4,excepted_endpoints,1346
chameleon_dcmp4,exceptions,11
chameleon_dcmp4,hold_slack_ns,0.011863
chameleon_dcmp4,max_delays_ns,1.35
chameleon_dcmp4,period_ns,0.9
chameleon_dcmp4,power_mw,315.069
chameleon_dcmp4,setup_slack_ns,0.029201
chameleon_dcmp4,synth_cells,53999
chameleon_dcmp4,timed_endpoints,62671
chameleon_dcmp4,wire_length_um,1.76805e+06
dcmp_decoder,bench_cycles,29318
dcmp_decoder,bench_output_bytes_per_cycle,26.824
dcmp_decoder,bench_workload_chunk_bytes,65536
dcmp_decoder,bench_workload_compression_ratio,1.9989
dcmp_decoder,cell_area_um2,8475.75
dcmp_decoder,core_area_um2,42624.9
dcmp_decoder,die_area_um2,43802.4
dcmp_decoder,excepted_endpoints,424
dcmp_decoder,exceptions,7
dcmp_decoder,hold_slack_ns,0.011874
dcmp_decoder,max_delays_ns,1.35
dcmp_decoder,period_ns,0.9
dcmp_decoder,power_mw,56.8329
dcmp_decoder,setup_slack_ns,0.00241
dcmp_decoder,synth_cells,48129
dcmp_decoder,timed_endpoints,43909
dcmp_decoder,wire_length_um,913498
