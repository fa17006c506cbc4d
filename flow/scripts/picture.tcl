foreach file $::env(PICTURE_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Fillers and the lowest metals are hidden, so that placement and the upper
# layers show.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
