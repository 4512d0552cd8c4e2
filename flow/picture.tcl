set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# cells, memories, blockages and pins; no wires, so the picture stays small
save_image -width 640 \
  -display_option {Nets/* false} \
  -display_option {Shape\ Types/Routing/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/StdCells/* true} \
  -display_option {Misc/Detailed\ view true} \
  $::env(PNG)
