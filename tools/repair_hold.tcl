# Hold repair pads only the ends that miss the hold margin. By default the router's repair also pads ends that
# meet it, close to their start points: on one clock-tree step that took 3,805 buffers for 745 failing ends,
# against 813 without the padding, and it put three buffers on the worst setup path of run r14, which had
# 46 ps of hold slack without them.
if {[info commands ::repair_timing_stock_helper] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock_helper
  proc ::repair_timing_helper {args} {
    ::repair_timing_stock_helper {*}$args -hold_missed_only
  }
}
