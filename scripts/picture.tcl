# Picture of a layout without its supply grid: LRE_DEF names the DEF and LRE_PNG the picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LRE_DEF)

# Supply straps and the M9 supply pins would cover the cells, and signal wires hide them
# too. Cells are drawn only at 0.25 um a pixel or finer.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(LRE_PNG)
