# Parasitic extraction of a routed database. The router's extractor refuses
# a route with shorts unless told to take the wires as they lie; a route
# that still holds violations is not signed off, and the log names the
# first faults.
proc extract_routed {rules_file} {
  extract_parasitics -allow_connection_faults -ext_model_file $rules_file
}
