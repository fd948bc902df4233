name,figure,value
tool_port,cell_area_um2,3313.93
tool_port,core_area_um2,6027.98
tool_port,die_area_um2,6739.26
tool_port,hold_slack_ns,0.003856
tool_port,period_ns,0.8888
tool_port,setup_slack_ns,0.028788
