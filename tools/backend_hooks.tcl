# Router hooks for the back-end stages

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and takes its slew aim from -max_slew.
proc tree_limits {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew
}

# Keep the given clock nets on a range of layers (laypnr's set_net_routing)
proc route_trunk {nets layers} {
  set_net_routing -layers $layers $nets
}

# laypnr's hold repair also pads ends that already meet the margin. On the extracted routes it mends only the
# ends under the margin.
proc routed_hold_args {} {
  list -hold_missed_only
}
