name,figure,value
zomba_srf,bench_cycles,19384
zomba_srf,bench_pixel_issue_pct,99.16
zomba_srf,bench_vertex_issue_pct,97.83
zomba_srf,cell_area_um2,1.48211e+06
zomba_srf,core_area_um2,6.67939e+06
zomba_srf,die_area_um2,6.73656e+06
zomba_srf,excepted_endpoints,3302
zomba_srf,exceptions,10
zomba_srf,hold_slack_ns,-4.75915
zomba_srf,max_delays_ns,9.615
zomba_srf,period_ns,9.615
zomba_srf,power_mw,298.723
zomba_srf,setup_slack_ns,-0.525453
zomba_srf,synth_cells,76525
zomba_srf,timed_endpoints,143036
zomba_srf,wire_length_um,1.18987e+07
