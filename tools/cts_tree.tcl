# The router's tree builder takes the slew and skew limits as options of
# its own (README.rst). It aims at four fifths of the sink slew limit.
clock_tree_synthesis -buf_list [concat $CLOCK_BUFFERS $CLOCK_INVERTERS] -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -max_sink_slew $CTS_MAX_SINK_SLEW -max_skew $CTS_MAX_SKEW
