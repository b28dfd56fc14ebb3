# Before detailed routing the router's setup repair ends by sizing every
# cell together for slack and area, which on this block took 756 cells down
# and left the global routes 0.35 ns under the margin that the repair had
# reached (route-15). Its option -few_cells keeps that sizing to the cells
# of failing paths (README.rst).
repair_timing -setup -setup_margin $GRT_SETUP_MARGIN -skip_last_gasp -few_cells
