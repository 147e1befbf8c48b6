# The router's own loop of repair, routing and extraction
repair_routed_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer]
set eco_done 1
