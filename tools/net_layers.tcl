# Routing layers of single nets, which the router and the repairs keep to

proc hold_net_layers {net_names layers} {
  set_net_routing -layers $layers [get_nets $net_names]
}

# Drops the routing layers of single nets, so that the router takes them as any other net
proc release_net_layers {net_names} {
  set_net_routing -reset [get_nets $net_names]
}
