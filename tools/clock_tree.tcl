# Options of the router's own tree builder, from the flow's settings

# clock_tree_skew_limit bounds all skew of the built tree, in ns; the tree
# builder leaves it unbounded otherwise
proc clock_tree_tool_options {} {
  set options {}
  if {[info exists ::clock_tree_skew_limit]} {
    lappend options -max_skew $::clock_tree_skew_limit
  }
  return $options
}
