foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and blocks alone, without the supply grid and its pins
save_image -width 1600 -display_option {Layers/* false} -display_option {{Shape Types/Pins} false} $::env(PICTURE)
