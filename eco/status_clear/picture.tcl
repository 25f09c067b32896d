foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's nets over its cells, in the window around the spares it used
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
  select -type Net -name $name -highlight 2
}
foreach name [split [string trim [read [open $::env(PICTURE_SPARES)]]] \n] {
  select -type Inst -name $name -highlight 4
}
save_image -area $::env(PICTURE_AREA) -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Shape Types/Pins} false} $::env(PICTURE)
exit
