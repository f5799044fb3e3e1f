# Routed repair with the router's own command, sourced by the layout's ECO stage
# It repairs setup, hold and limit misses on extracted wires and routes each
# round; a round that loses slack or leaves router markers is taken back.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 8 -extract_args $extraction \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
