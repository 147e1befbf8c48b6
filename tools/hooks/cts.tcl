# lclk trunk on its own layers
set_net_routing -layers $trunk_layers $trunk_nets
