# global-route derating of the signal layers
# The flow's own 0.5 on every layer. A lower figure on a layer stands only
# where a detailed route of this block has converged with it, since lower
# ones packed met1 beyond what the detailed router realized.
set route_derating {met1 0.5 met2 0.5 met3 0.5 met4 0.5}
dict for {layer derating} $route_derating {
  set_global_routing_layer_adjustment $layer $derating
}
