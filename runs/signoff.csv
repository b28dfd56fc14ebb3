name,figure,value
zomba_srf,bench_cycles,19361
zomba_srf,bench_pixel_issue_pct,99.27
zomba_srf,bench_vertex_issue_pct,97.83
zomba_srf,cell_area_um2,1.55279e+06
zomba_srf,core_area_um2,1.06263e+07
zomba_srf,die_area_um2,1.07065e+07
zomba_srf,excepted_endpoints,3194
zomba_srf,exceptions,14
zomba_srf,hold_slack_ns,0.042099
zomba_srf,max_delays_ns,59.615
zomba_srf,period_ns,9.615
zomba_srf,power_mw,304.729
zomba_srf,setup_slack_ns,0.138164
zomba_srf,synth_cells,77899
zomba_srf,timed_endpoints,143927
zomba_srf,wire_length_um,1.11069e+07
