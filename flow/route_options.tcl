# Options that every global route of the flow takes

# the option that weighs each layer's resistance when global routing assigns layers, if the flow sets it
# The repairs' incremental routes take it as the stage's first route does, so that a net that a
# repair changes is routed on the layers that the rest of the design was routed on (Flow notes,
# section Global route).
proc route_resistance_option {} {
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    return -resistance_aware
  }
  return {}
}
