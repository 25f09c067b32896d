foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_ROUTED)]} {
  # routing up to TopMetal1, without the TopMetal2 straps and the fill cells
  save_image -width 1200 -display_option {Layers/TopMetal2 false} -display_option {{Shape Types/Pins} false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
} else {
  # cells and blocks alone, without the supply grid and its pins
  save_image -width 1600 -display_option {Layers/* false} -display_option {{Shape Types/Pins} false} $::env(PICTURE)
}
