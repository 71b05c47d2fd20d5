name,figure,value
chameleon_dcmp,bench_cycles,61022
chameleon_dcmp,bench_output_bytes_per_cycle,12.888
chameleon_dcmp,bench_workload_chunk_bytes,65536
chameleon_dcmp,bench_workload_compression_ratio,1.9989
chameleon_dcmp,cell_area_um2,23615.9
chameleon_dcmp,core_area_um2,128519
chameleon_dcmp,die_area_um2,131721
chameleon_dcmp,excepted_endpoints,1724
chameleon_dcmp,exceptions,6
chameleon_dcmp,hold_slack_ns,0.006266
chameleon_dcmp,max_delays_ns,0.9
chameleon_dcmp,period_ns,0.9
chameleon_dcmp,power_mw,230.98
chameleon_dcmp,setup_slack_ns,0.026732
chameleon_dcmp,synth_cells,131395
chameleon_dcmp,timed_endpoints,131674
chameleon_dcmp,wire_length_um,2.65929e+06
