name,figure,value
rumilly_pta,acquisition_cycles_at_two_butterflies,11244
rumilly_pta,bench_acquisition_cycles,11244
rumilly_pta,bench_butterflies,2
rumilly_pta,cell_area_um2,10000.2
rumilly_pta,core_area_um2,31329.3
rumilly_pta,die_area_um2,32145
rumilly_pta,excepted_endpoints,140
rumilly_pta,exceptions,12
rumilly_pta,hold_slack_ns,0.005451
rumilly_pta,max_delays_ns,0.94
rumilly_pta,period_ns,0.94118
rumilly_pta,power_mw,84.122
rumilly_pta,setup_slack_ns,0.035852
rumilly_pta,synth_cells,57246
rumilly_pta,timed_endpoints,49020
rumilly_pta,wire_length_um,454840
rumilly_pta_eco1,acquisition_cycles_at_two_butterflies,11244
rumilly_pta_eco1,bench_acquisition_cycles,11244
rumilly_pta_eco1,bench_butterflies,2
rumilly_pta_eco1,cell_area_um2,10000.6
rumilly_pta_eco1,core_area_um2,31329.3
rumilly_pta_eco1,die_area_um2,32145
rumilly_pta_eco1,excepted_endpoints,140
rumilly_pta_eco1,exceptions,12
rumilly_pta_eco1,hold_slack_ns,0.005451
rumilly_pta_eco1,max_delays_ns,0.94
rumilly_pta_eco1,period_ns,0.94118
rumilly_pta_eco1,power_mw,84.1226
rumilly_pta_eco1,setup_slack_ns,0.035747
rumilly_pta_eco1,synth_cells,57252
rumilly_pta_eco1,timed_endpoints,49020
rumilly_pta_eco1,wire_length_um,455165
rumilly_pta_eco2,acquisition_cycles_at_two_butterflies,11244
rumilly_pta_eco2,bench_acquisition_cycles,11244
rumilly_pta_eco2,bench_butterflies,2
rumilly_pta_eco2,cell_area_um2,10014.8
rumilly_pta_eco2,core_area_um2,31329.3
rumilly_pta_eco2,die_area_um2,32145
rumilly_pta_eco2,excepted_endpoints,140
rumilly_pta_eco2,exceptions,12
rumilly_pta_eco2,hold_slack_ns,0.007329
rumilly_pta_eco2,max_delays_ns,0.94
rumilly_pta_eco2,period_ns,0.94118
rumilly_pta_eco2,power_mw,83.9639
rumilly_pta_eco2,setup_slack_ns,0.024842
rumilly_pta_eco2,synth_cells,58595
rumilly_pta_eco2,timed_endpoints,49020
rumilly_pta_eco2,wire_length_um,457540
rumilly_pta_fast,acquisition_cycles_at_two_butterflies,11244
rumilly_pta_fast,bench_acquisition_cycles,11244
rumilly_pta_fast,bench_butterflies,2
rumilly_pta_fast,cell_area_um2,9600.14
rumilly_pta_fast,core_area_um2,31329.3
rumilly_pta_fast,die_area_um2,32145
rumilly_pta_fast,excepted_endpoints,140
rumilly_pta_fast,exceptions,12
rumilly_pta_fast,hold_slack_ns,0.00883
rumilly_pta_fast,max_delays_ns,0.8
rumilly_pta_fast,period_ns,0.8
rumilly_pta_fast,power_mw,89.0592
rumilly_pta_fast,setup_slack_ns,0.028708
rumilly_pta_fast,synth_cells,53098
rumilly_pta_fast,timed_endpoints,49184
rumilly_pta_fast,wire_length_um,447134
rumilly_pta_gated,acquisition_cycles_at_two_butterflies,11244
rumilly_pta_gated,bench_acquisition_cycles,11244
rumilly_pta_gated,bench_butterflies,2
rumilly_pta_gated,cell_area_um2,9497.83
rumilly_pta_gated,core_area_um2,31329.3
rumilly_pta_gated,die_area_um2,32145
rumilly_pta_gated,excepted_endpoints,140
rumilly_pta_gated,exceptions,12
rumilly_pta_gated,hold_slack_ns,0.006433
rumilly_pta_gated,max_delays_ns,0.94
rumilly_pta_gated,period_ns,0.94118
rumilly_pta_gated,power_mw,75.1858
rumilly_pta_gated,setup_slack_ns,0.028964
rumilly_pta_gated,synth_cells,51931
rumilly_pta_gated,timed_endpoints,49184
rumilly_pta_gated,wire_length_um,440957
rumilly_pta_respin,acquisition_cycles_at_two_butterflies,11244
rumilly_pta_respin,bench_acquisition_cycles,11244
rumilly_pta_respin,bench_butterflies,2
rumilly_pta_respin,cell_area_um2,10014.8
rumilly_pta_respin,core_area_um2,31329.3
rumilly_pta_respin,die_area_um2,32145
rumilly_pta_respin,excepted_endpoints,140
rumilly_pta_respin,exceptions,12
rumilly_pta_respin,hold_slack_ns,0.007329
rumilly_pta_respin,max_delays_ns,0.94
rumilly_pta_respin,period_ns,0.94118
rumilly_pta_respin,power_mw,83.9633
rumilly_pta_respin,setup_slack_ns,0.024842
rumilly_pta_respin,synth_cells,57252
rumilly_pta_respin,timed_endpoints,49020
rumilly_pta_respin,wire_length_um,457452
