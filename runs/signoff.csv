name,figure,value
p2pr,bench_pair_cycles,77
p2pr,bench_release_cycles,4
p2pr,cell_area_um2,30056.3
p2pr,core_area_um2,80971.5
p2pr,die_area_um2,82239.9
p2pr,excepted_endpoints,0
p2pr,exceptions,1
p2pr,hold_slack_ns,0.005028
p2pr,period_ns,1.25
p2pr,power_mw,114.457
p2pr,setup_slack_ns,0.046841
p2pr,synth_cells,154100
p2pr,timed_endpoints,242235
p2pr,wire_length_um,1.76153e+06
p2pr_eco,bench_pair_cycles,77
p2pr_eco,bench_release_cycles,4
p2pr_eco,cell_area_um2,30268.8
p2pr_eco,core_area_um2,80971.5
p2pr_eco,die_area_um2,82239.9
p2pr_eco,excepted_endpoints,0
p2pr_eco,exceptions,1
p2pr_eco,hold_slack_ns,0.004113
p2pr_eco,period_ns,1.25
p2pr_eco,power_mw,115.594
p2pr_eco,setup_slack_ns,0.010403
p2pr_eco,synth_cells,154100
p2pr_eco,timed_endpoints,194098
p2pr_eco,wire_length_um,1.78523e+06
