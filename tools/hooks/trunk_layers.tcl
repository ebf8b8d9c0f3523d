# Trunk layers

# Keep the trunk segments on the trunk's layers
foreach net $trunk_nets {
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
