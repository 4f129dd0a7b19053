name,figure,value
imsic_cluster-base,bench_claim_to_top_cycles,5
imsic_cluster-base,bench_cluster_cycles_per_claim,3.969
imsic_cluster-base,bench_cluster_cycles_per_msi,4
imsic_cluster-base,bench_ingress_cycles_per_msi,1
imsic_cluster-base,bench_msi_to_irq_cycles,10
imsic_cluster-base,cell_area_um2,4664.43
imsic_cluster-base,core_area_um2,13455.6
imsic_cluster-base,die_area_um2,13707.5
imsic_cluster-base,excepted_endpoints,8
imsic_cluster-base,exceptions,3
imsic_cluster-base,hold_slack_ns,0.011841
imsic_cluster-base,max_delays_ns,0.5
imsic_cluster-base,period_ns,1.176
imsic_cluster-base,power_mw,29.971
imsic_cluster-base,setup_slack_ns,0.005284
imsic_cluster-base,synth_cells,25807
imsic_cluster-base,timed_endpoints,26648
imsic_cluster-base,wire_length_um,223094
imsic_cluster-final,bench_claim_to_top_cycles,5
imsic_cluster-final,bench_cluster_cycles_per_claim,3.969
imsic_cluster-final,bench_cluster_cycles_per_msi,4
imsic_cluster-final,bench_ingress_cycles_per_msi,1
imsic_cluster-final,bench_msi_to_irq_cycles,10
imsic_cluster-final,cell_area_um2,5091.55
imsic_cluster-final,core_area_um2,13455.6
imsic_cluster-final,die_area_um2,13707.5
imsic_cluster-final,excepted_endpoints,8
imsic_cluster-final,exceptions,3
imsic_cluster-final,hold_slack_ns,0.014341
imsic_cluster-final,max_delays_ns,0.5
imsic_cluster-final,period_ns,1.176
imsic_cluster-final,power_mw,30.1355
imsic_cluster-final,setup_slack_ns,0.009586
imsic_cluster-final,synth_cells,28776
imsic_cluster-final,timed_endpoints,28580
imsic_cluster-final,wire_length_um,234183
imsic_top-base,bench_claim_to_top_cycles,5
imsic_top-base,bench_cluster_cycles_per_claim,3.969
imsic_top-base,bench_cluster_cycles_per_msi,4
imsic_top-base,bench_ingress_cycles_per_msi,1
imsic_top-base,bench_msi_to_irq_cycles,10
imsic_top-base,cell_area_um2,2013.56
imsic_top-base,core_area_um2,171302
imsic_top-base,die_area_um2,172222
imsic_top-base,excepted_endpoints,40
imsic_top-base,exceptions,3
imsic_top-base,hold_slack_ns,0.014703
imsic_top-base,max_delays_ns,0.5
imsic_top-base,period_ns,1.176
imsic_top-base,power_mw,136.293
imsic_top-base,setup_slack_ns,0.006836
imsic_top-base,synth_cells,8792
imsic_top-base,timed_endpoints,11452
imsic_top-base,wire_length_um,139719
imsic_top-final,bench_claim_to_top_cycles,5
imsic_top-final,bench_cluster_cycles_per_claim,3.969
imsic_top-final,bench_cluster_cycles_per_msi,4
imsic_top-final,bench_ingress_cycles_per_msi,1
imsic_top-final,bench_msi_to_irq_cycles,10
imsic_top-final,cell_area_um2,2010.06
imsic_top-final,core_area_um2,171302
imsic_top-final,die_area_um2,172222
imsic_top-final,excepted_endpoints,40
imsic_top-final,exceptions,3
imsic_top-final,hold_slack_ns,0.014842
imsic_top-final,max_delays_ns,0.5
imsic_top-final,period_ns,1.176
imsic_top-final,power_mw,136.973
imsic_top-final,setup_slack_ns,0.01898
imsic_top-final,synth_cells,8792
imsic_top-final,timed_endpoints,11446
imsic_top-final,wire_length_um,139986
