name,figure,value
euraquilo_olt,bench_cycles,5564
euraquilo_olt,bench_lock_cycles,4
euraquilo_olt,bench_payload_bits_per_cycle,16
euraquilo_olt,bench_trigger_latency_cycles,5
euraquilo_olt,bench_upstream_latency_cycles,16
euraquilo_olt,cell_area_um2,376945
euraquilo_olt,core_area_um2,3.27936e+06
euraquilo_olt,die_area_um2,3.35967e+06
euraquilo_olt,excepted_endpoints,332
euraquilo_olt,exceptions,16
euraquilo_olt,hold_slack_ns,0.093756
euraquilo_olt,max_delays_ns,62.475
euraquilo_olt,period_ns,12.475
euraquilo_olt,power_mw,107.614
euraquilo_olt,setup_slack_ns,1.13926
euraquilo_olt,synth_cells,23413
euraquilo_olt,timed_endpoints,34086
euraquilo_olt,wire_length_um,2.27792e+06
euraquilo_olt_enable_fix,bench_cycles,5535
euraquilo_olt_enable_fix,bench_lock_cycles,4
euraquilo_olt_enable_fix,bench_payload_bits_per_cycle,16
euraquilo_olt_enable_fix,bench_trigger_latency_cycles,5
euraquilo_olt_enable_fix,bench_upstream_latency_cycles,16
euraquilo_olt_enable_fix,cell_area_um2,375021
euraquilo_olt_enable_fix,core_area_um2,3.27936e+06
euraquilo_olt_enable_fix,die_area_um2,3.35967e+06
euraquilo_olt_enable_fix,excepted_endpoints,330
euraquilo_olt_enable_fix,exceptions,16
euraquilo_olt_enable_fix,hold_slack_ns,0.097054
euraquilo_olt_enable_fix,max_delays_ns,62.475
euraquilo_olt_enable_fix,period_ns,12.475
euraquilo_olt_enable_fix,power_mw,146.685
euraquilo_olt_enable_fix,setup_slack_ns,0.651557
euraquilo_olt_enable_fix,synth_cells,23269
euraquilo_olt_enable_fix,timed_endpoints,37554
euraquilo_olt_enable_fix,wire_length_um,2.31114e+06
euraquilo_olt_mask_key,bench_cycles,5535
euraquilo_olt_mask_key,bench_lock_cycles,4
euraquilo_olt_mask_key,bench_payload_bits_per_cycle,16
euraquilo_olt_mask_key,bench_trigger_latency_cycles,5
euraquilo_olt_mask_key,bench_upstream_latency_cycles,16
euraquilo_olt_mask_key,cell_area_um2,367699
euraquilo_olt_mask_key,core_area_um2,3.27936e+06
euraquilo_olt_mask_key,die_area_um2,3.35967e+06
euraquilo_olt_mask_key,excepted_endpoints,330
euraquilo_olt_mask_key,exceptions,16
euraquilo_olt_mask_key,hold_slack_ns,0.067191
euraquilo_olt_mask_key,max_delays_ns,62.475
euraquilo_olt_mask_key,period_ns,12.475
euraquilo_olt_mask_key,power_mw,105.685
euraquilo_olt_mask_key,setup_slack_ns,1.09895
euraquilo_olt_mask_key,synth_cells,23322
euraquilo_olt_mask_key,timed_endpoints,33574
euraquilo_olt_mask_key,wire_length_um,2.22273e+06
euraquilo_olt_sram_gating,bench_cycles,5535
euraquilo_olt_sram_gating,bench_lock_cycles,4
euraquilo_olt_sram_gating,bench_payload_bits_per_cycle,16
euraquilo_olt_sram_gating,bench_trigger_latency_cycles,5
euraquilo_olt_sram_gating,bench_upstream_latency_cycles,16
euraquilo_olt_sram_gating,cell_area_um2,377814
euraquilo_olt_sram_gating,core_area_um2,3.27936e+06
euraquilo_olt_sram_gating,die_area_um2,3.35967e+06
euraquilo_olt_sram_gating,excepted_endpoints,330
euraquilo_olt_sram_gating,exceptions,16
euraquilo_olt_sram_gating,hold_slack_ns,0.09703
euraquilo_olt_sram_gating,max_delays_ns,62.475
euraquilo_olt_sram_gating,period_ns,12.475
euraquilo_olt_sram_gating,power_mw,120.173
euraquilo_olt_sram_gating,setup_slack_ns,0.653521
euraquilo_olt_sram_gating,synth_cells,23394
euraquilo_olt_sram_gating,timed_endpoints,37610
euraquilo_olt_sram_gating,wire_length_um,2.35267e+06
euraquilo_olt_trigger_mask,bench_cycles,5535
euraquilo_olt_trigger_mask,bench_lock_cycles,4
euraquilo_olt_trigger_mask,bench_payload_bits_per_cycle,16
euraquilo_olt_trigger_mask,bench_trigger_latency_cycles,5
euraquilo_olt_trigger_mask,bench_upstream_latency_cycles,16
euraquilo_olt_trigger_mask,cell_area_um2,374985
euraquilo_olt_trigger_mask,core_area_um2,3.27936e+06
euraquilo_olt_trigger_mask,die_area_um2,3.35967e+06
euraquilo_olt_trigger_mask,excepted_endpoints,330
euraquilo_olt_trigger_mask,exceptions,16
euraquilo_olt_trigger_mask,hold_slack_ns,0.097054
euraquilo_olt_trigger_mask,max_delays_ns,62.475
euraquilo_olt_trigger_mask,period_ns,12.475
euraquilo_olt_trigger_mask,power_mw,146.682
euraquilo_olt_trigger_mask,setup_slack_ns,0.65226
euraquilo_olt_trigger_mask,synth_cells,23420
euraquilo_olt_trigger_mask,timed_endpoints,37554
euraquilo_olt_trigger_mask,wire_length_um,2.30963e+06
