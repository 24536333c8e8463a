# Options of the layout tool's own, for steps whose OpenROAD command has no such option. The flow
# calls each proc through tool_options in flow/lib.tcl and does without it when it is missing.

# The tree builder bounds the skew it builds and the slew at register clock pins.
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_sink_slew $slew]
}
