# laypnr bounds the skew of the tree and the slew at its leaves itself; without
# a bound on skew it spends skew on timing
proc clock_tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# laypnr gives a net's activity in a dump to every pin on the net, so a
# netlist dump of the nets alone annotates the whole design
proc read_activity {scope dump} {
  read_vcd -nets -scope $scope $dump
}

# laypnr also buffers nets into and over hardened blocks against crosstalk,
# which no limit asks for. At the top it put 9,286 such buffers into 9,102
# nets at global route, and the read returns then crossed the partitions on M7.
proc repair_to_limits_only {} {
  set_signoff_parts -noise_cures 0
}
