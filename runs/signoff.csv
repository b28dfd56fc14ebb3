name,figure,value
zomba_srf,bench_cycles,19384
zomba_srf,bench_pixel_issue_pct,99.16
zomba_srf,bench_vertex_issue_pct,97.83
zomba_srf,cell_area_um2,1.48556e+06
zomba_srf,core_area_um2,6.67939e+06
zomba_srf,die_area_um2,6.73656e+06
zomba_srf,excepted_endpoints,3294
zomba_srf,exceptions,14
zomba_srf,hold_slack_ns,-0.073323
zomba_srf,max_delays_ns,59.615
zomba_srf,period_ns,9.615
zomba_srf,power_mw,302.528
zomba_srf,setup_slack_ns,-0.43333
zomba_srf,synth_cells,76525
zomba_srf,timed_endpoints,143032
zomba_srf,wire_length_um,1.1852e+07
