# written by scripts/eco_frozen.py from the prediction and the list of cells that the ECO of
# rtu removed (25 logic and 86 filler cells); make LEVEL=rtu eco-frozen compares it

[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_095334_",
  "_095335_",
  "_095336_",
  "_095337_",
  "_095339_",
  "_095359_",
  "_095360_",
  "_095369_",
  "_095370_",
  "_095375_",
  "_095376_",
  "_095403_",
  "_095419_",
  "_095420_",
  "_101880_",
  "_101921_",
  "_101922_",
  "_101923_",
  "_111100_",
  "_111101_",
  "_111103_",
  "_111106_",
  "_123012_",
  "_123013_",
  "_123016_",
]
reason = "the ECO removes the logic cells of the changed cones, as the comparison of the two syntheses predicted; every other cell of the released layout keeps its place"

# the prediction's logic cells, and at most 10 cells that timing repair adds or resizes
[[goal]]
figure = "cells_added"
min = 59
max = 69

[[goal]]
figure = "cells_removed"
min = 25
max = 25

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

# recorded, with no bound
[[goal]]
figure = "nets_rerouted"
