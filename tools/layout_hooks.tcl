# laypnr bounds the skew of the tree and the slew at its leaves itself; without
# a bound on skew it spends skew on timing
proc clock_tree_bounds {skew slew} {
  list -max_skew $skew -max_slew $slew
}
