# Routing layers of single nets, which the router and the repairs keep to

proc hold_net_layers {net_names layers} {
  set_net_routing -layers $layers [get_nets $net_names]
}
