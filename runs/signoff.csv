name,figure,value
euraquilo_olt,bench_cycles,5535
euraquilo_olt,bench_lock_cycles,4
euraquilo_olt,bench_payload_bits_per_cycle,16
euraquilo_olt,bench_trigger_latency_cycles,5
euraquilo_olt,bench_upstream_latency_cycles,16
euraquilo_olt,cell_area_um2,374274
euraquilo_olt,core_area_um2,3.27936e+06
euraquilo_olt,die_area_um2,3.35967e+06
euraquilo_olt,excepted_endpoints,330
euraquilo_olt,exceptions,16
euraquilo_olt,hold_slack_ns,0.097048
euraquilo_olt,max_delays_ns,62.475
euraquilo_olt,period_ns,12.475
euraquilo_olt,power_mw,146.614
euraquilo_olt,setup_slack_ns,0.704437
euraquilo_olt,synth_cells,23295
euraquilo_olt,timed_endpoints,37534
euraquilo_olt,wire_length_um,2.29955e+06
