set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set png [file normalize $::env(PNG)]
file delete $png

# placement density of the cells, fillers and taps left out, on a 5 um grid
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement Alpha 255
gui::set_heatmap Placement ShowLegend 1

# labels and highlights draw only in the GUI, so the picture is taken in a GUI session that closes again;
# the memories are highlighted over the density map, which counts each of them as full
gui::show {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\].*u_(\w+)_bank} [$inst getName] -> lane bank]} {
      error "no lane and bank in the memory name [$inst getName]"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 12 "L$lane $bank"
    gui::highlight_inst [$inst getName] 0
  }

  # cells that an ECO added, marked and named by a label beside each group of them
  if {[info exists ::env(MARK)]} {
    set marked {}
    foreach inst [$block getInsts] {
      if {[string match $::env(MARK) [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
        set box [$inst getBBox]
        lappend marked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
    }
    if {[llength $marked] == 0} {
      error "no cell matches $::env(MARK)"
    }
    set groups {}
    foreach point $marked {
      lassign $point x y
      set found 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy count
        if {abs($gx - $x) < 20 && abs($gy - $y) < 20} {
          lset groups $index [list $gx $gy [expr {$count + 1}]]
          set found 1
          break
        }
      }
      if {!$found} {
        lappend groups [list $x $y 1]
      }
    }
    foreach group $groups {
      lassign $group x y count
      add_label -position [list [expr {$x + 22}] [expr {$y + 8}]] -anchor center -color white -size 14 "ECO, $count cells"
    }
  }

  # legend title
  set x [expr {[ord::dbu_to_microns [$die xMax]] + 25}]
  set y [expr {[ord::dbu_to_microns [$die yMax]] - 72}]
  add_label -position [list $x $y] -anchor center -color white -size 11 "cell density"

  # the die with a narrow margin for the pins and room on the east for the legend, at a scale rounded
  # up to 10 nm a pixel, because other scales can leave the image a pixel narrow
  set scale [expr {ceil(([ord::dbu_to_microns [$die xMax]] + 56) / 6.4) / 100.0}]
  set area [list -6 -6 [expr {640 * $scale - 6}] [expr {[ord::dbu_to_microns [$die yMax]] + 6}]]

  # wiring, supplies and filler cells off
  save_image -area $area -width 640 \
    -display_option {Shape\ Types/Routing/* false} \
    -display_option {Shape\ Types/Special\ Routing/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $png
} false

# the image writer only warns when it fails
if {![file exists $png]} {
  error "no picture was written to $png"
}
