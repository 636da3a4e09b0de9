# Hold at global route
# Hold repair on global-route parasitics put four to six buffers on each endpoint that
# it raised, where the last repair on extracted wires puts about one. A level that sets
# LRE_ROUTE_HOLD_REPAIR to 0 leaves hold to that repair: the margin here lies below
# any slack, so this stage repairs setup alone.
if {[info exists ::env(LRE_ROUTE_HOLD_REPAIR)] && $::env(LRE_ROUTE_HOLD_REPAIR) eq "0"} {
  set ::env(HOLD_SLACK_MARGIN) -10000
}
