load_design $build_dir/5_cts.odb
set_propagated_clock [all_clocks]

# The tree's non-default rule doubles the clock nets' spacing, and the
# router restarted its iterations each time that it had to drop it for a
# congested clock net. The clock nets are routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# derating of the signal layers
# met4 carries no cell pins, and met2 and the horizontal layers keep a
# small share for pin access. On the ring no other set lowered the
# overflow, since the interior is full almost everywhere (runs groute-19
# to groute-21, groute-35 and groute-36).
set route_derating {met1 0.15 met2 0.05 met3 0.15 met4 0.0}
dict for {layer derating} $route_derating {
  set_global_routing_layer_adjustment $layer $derating
}
