name,figure,value
zomba_srf,bench_cycles,19998
zomba_srf,bench_pixel_issue_pct,99.09
zomba_srf,bench_vertex_issue_pct,96.64
zomba_srf,cell_area_um2,1.56081e+06
zomba_srf,core_area_um2,1.06263e+07
zomba_srf,die_area_um2,1.07065e+07
zomba_srf,excepted_endpoints,3208
zomba_srf,exceptions,14
zomba_srf,hold_slack_ns,0.083075
zomba_srf,max_delays_ns,59.615
zomba_srf,period_ns,9.615
zomba_srf,power_mw,300.702
zomba_srf,setup_slack_ns,0.402522
zomba_srf,synth_cells,78457
zomba_srf,timed_endpoints,144460
zomba_srf,wire_length_um,1.10776e+07
zomba_srf_const_commit,bench_cycles,19998
zomba_srf_const_commit,bench_pixel_issue_pct,99.09
zomba_srf_const_commit,bench_vertex_issue_pct,96.64
zomba_srf_const_commit,cell_area_um2,1.56012e+06
zomba_srf_const_commit,core_area_um2,1.06263e+07
zomba_srf_const_commit,die_area_um2,1.07065e+07
zomba_srf_const_commit,excepted_endpoints,3206
zomba_srf_const_commit,exceptions,14
zomba_srf_const_commit,hold_slack_ns,0.045833
zomba_srf_const_commit,max_delays_ns,59.615
zomba_srf_const_commit,period_ns,9.615
zomba_srf_const_commit,power_mw,303.438
zomba_srf_const_commit,setup_slack_ns,0.123093
zomba_srf_const_commit,synth_cells,78030
zomba_srf_const_commit,timed_endpoints,144387
zomba_srf_const_commit,wire_length_um,1.128e+07
