name,figure,value
zomba_srf,bench_cycles,19384
zomba_srf,bench_pixel_issue_pct,99.16
zomba_srf,bench_vertex_issue_pct,97.83
zomba_srf,cell_area_um2,1.47764e+06
zomba_srf,core_area_um2,6.67939e+06
zomba_srf,die_area_um2,6.73656e+06
zomba_srf,synth_cells,76525
zomba_srf,wire_length_um,0
