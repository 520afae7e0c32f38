name,figure,value
itq_slice-base,bench_cycles,14690
itq_slice-base,bench_pairs_per_kcycle,888
itq_slice-base,bench_result_to_hit_cycles,9
itq_slice-base,bench_smallbatch_pairs_per_kcycle,88
itq_slice-base,cell_area_um2,9121.92
itq_slice-base,core_area_um2,19886.5
itq_slice-base,die_area_um2,20554.3
itq_slice-base,excepted_endpoints,0
itq_slice-base,exceptions,2
itq_slice-base,hold_slack_ns,0.012011
itq_slice-base,period_ns,1.149
itq_slice-base,power_mw,74.3443
itq_slice-base,setup_slack_ns,0.015419
itq_slice-base,synth_cells,60695
itq_slice-base,timed_endpoints,43748
itq_slice-base,wire_length_um,404539
