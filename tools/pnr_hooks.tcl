# Options of the layout tool's own, for steps whose OpenROAD command has no such option. The flow
# calls each proc through tool_options in flow/lib.tcl and does without it when it is missing.

# The tree builder bounds the skew it builds and the slew at register clock pins.
proc clock_tree_limits {skew slew} {
  return [list -max_skew $skew -max_sink_slew $slew]
}

# Timing models take each input of a gate on its own, as the sign-off timer does. With inputs that
# switch together, the early clock-to-output of ahb_hrdata came out 15.7 ps shorter than flat timing.
proc timing_model_setup {} {
  set_joint_inputs 0
  return {}
}
