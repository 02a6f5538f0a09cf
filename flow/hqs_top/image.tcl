foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Cells, slices, pins and signal wires, without the supply straps that would cover them.
set view {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M8" false
  "Layers/M9" false
  "Misc/Regions" false
  "Misc/Scale bar" true
} {
  lappend view -display_option [list $control $value]
}
save_image -width 2400 {*}$view $::env(IMAGE_PNG)
