# Layer range of single nets
# The router keeps the named nets to the layers from low to high, except for
# the way into a pin. Nets behind buffers that later steps put in take the
# range over.
proc keep_net_layers {names low high} {
  set_net_routing -layers $low-$high [get_nets $names]
}
