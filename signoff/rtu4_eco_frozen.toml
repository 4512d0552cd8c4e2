# written by scripts/eco_frozen.py from the prediction and the list of cells that the ECO of
# rtu4 removed (32 logic and 105 filler cells); make LEVEL=rtu4 eco-frozen compares it

[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_127229_",
  "_127233_",
  "_127234_",
  "_127235_",
  "_127236_",
  "_127238_",
  "_127239_",
  "_127250_",
  "_127253_",
  "_127262_",
  "_127263_",
  "_127264_",
  "_127409_",
  "_127519_",
  "_127520_",
  "_142247_",
  "_142248_",
  "_143349_",
  "_143350_",
  "_143351_",
  "_143353_",
  "_143356_",
  "_143357_",
  "_143358_",
  "_143366_",
  "_143948_",
  "_160423_",
  "_160424_",
  "_160425_",
  "_160426_",
  "_160427_",
  "_160456_",
]
reason = "the ECO removes the logic cells of the changed cones, as the comparison of the two syntheses predicted; every other cell of the released layout keeps its place"

# the prediction's logic cells, and at most 10 cells that timing repair adds or resizes
[[goal]]
figure = "cells_added"
min = 74
max = 84

[[goal]]
figure = "cells_removed"
min = 32
max = 32

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

# recorded, with no bound
[[goal]]
figure = "nets_rerouted"
