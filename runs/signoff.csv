name,figure,value
aspidiske,bench_read_gbps,288
aspidiske,bench_tool_min_gbps,25
aspidiske,bench_write_gbps,288
aspidiske,cell_area_um2,6106.69
aspidiske,core_area_um2,113098
aspidiske,die_area_um2,116332
aspidiske,excepted_endpoints,1264
aspidiske,exceptions,19
aspidiske,hold_slack_ns,0.006866
aspidiske,max_delays_ns,13.4488
aspidiske,period_ns,0.8888
aspidiske,power_mw,99.7589
aspidiske,setup_slack_ns,0.072187
aspidiske,synth_cells,28484
aspidiske,timed_endpoints,40865
aspidiske,wire_length_um,1.01763e+06
aspidiske_1200,bench_read_gbps,288
aspidiske_1200,bench_tool_min_gbps,25
aspidiske_1200,bench_write_gbps,288
aspidiske_1200,cell_area_um2,6106.69
aspidiske_1200,core_area_um2,113098
aspidiske_1200,die_area_um2,116332
aspidiske_1200,excepted_endpoints,1264
aspidiske_1200,exceptions,19
aspidiske_1200,grade_read_gbps,307.2
aspidiske_1200,grade_write_gbps,307.2
aspidiske_1200,hold_slack_ns,0.006866
aspidiske_1200,max_delays_ns,13.3933
aspidiske_1200,period_ns,0.8333
aspidiske_1200,power_mw,100.693
aspidiske_1200,setup_slack_ns,0.016687
aspidiske_1200,synth_cells,28484
aspidiske_1200,timed_endpoints,40865
aspidiske_1200,wire_length_um,1.01763e+06
aspidiske_eco1,bench_read_gbps,288
aspidiske_eco1,bench_tool_min_gbps,25
aspidiske_eco1,bench_write_gbps,288
aspidiske_eco1,cell_area_um2,6036.89
aspidiske_eco1,core_area_um2,113098
aspidiske_eco1,die_area_um2,116332
aspidiske_eco1,excepted_endpoints,1316
aspidiske_eco1,exceptions,19
aspidiske_eco1,hold_slack_ns,0.009351
aspidiske_eco1,max_delays_ns,13.4488
aspidiske_eco1,period_ns,0.8888
aspidiske_eco1,power_mw,207.973
aspidiske_eco1,setup_slack_ns,0.033713
aspidiske_eco1,synth_cells,29172
aspidiske_eco1,timed_endpoints,40751
aspidiske_eco1,wire_length_um,999250
tool_port,bench_read_gbps,288
tool_port,bench_tool_min_gbps,25
tool_port,bench_write_gbps,288
tool_port,cell_area_um2,3295.28
tool_port,core_area_um2,6262.87
tool_port,die_area_um2,6986.97
tool_port,excepted_endpoints,121
tool_port,exceptions,17
tool_port,hold_slack_ns,0.007825
tool_port,max_delays_ns,13.4488
tool_port,period_ns,0.8888
tool_port,power_mw,5.9517
tool_port,setup_slack_ns,0.080643
tool_port,synth_cells,17862
tool_port,timed_endpoints,19428
tool_port,wire_length_um,108988
tool_port_1200,bench_read_gbps,288
tool_port_1200,bench_tool_min_gbps,25
tool_port_1200,bench_write_gbps,288
tool_port_1200,cell_area_um2,3295.28
tool_port_1200,core_area_um2,6262.87
tool_port_1200,die_area_um2,6986.97
tool_port_1200,excepted_endpoints,121
tool_port_1200,exceptions,17
tool_port_1200,hold_slack_ns,0.007825
tool_port_1200,max_delays_ns,13.3933
tool_port_1200,period_ns,0.8333
tool_port_1200,power_mw,6.10025
tool_port_1200,setup_slack_ns,0.025143
tool_port_1200,synth_cells,17862
tool_port_1200,timed_endpoints,19428
tool_port_1200,wire_length_um,108988
