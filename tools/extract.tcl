# The extractor refuses a route with shorts unless it takes the wires as
# they lie. Such a route is not signed off, and the log names the first
# faults.
proc extract_routed {rules_file} {
  extract_parasitics -allow_connection_faults -ext_model_file $rules_file
}
