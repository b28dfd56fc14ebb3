# Estimates on the global routes take the kit's slow-corner extraction
# rules, from which the router's estimator foretells the extraction. With
# the layer table alone it priced nets inside one or two gcells at whole
# gcells, and clock trunks on their guides' layers. The estimator holds one
# rules file for every corner, so the fast corner is estimated at slow-corner
# wires until extraction, and the global-route stage repairs setup alone.
proc estimate_from_rules {} {
  set_extraction_rules_file $::PDK_DIR/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}
