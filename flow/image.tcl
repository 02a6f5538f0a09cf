# Picture of the slice from its DEF, with the layers in IMAGE_LAYERS shown over cells, macros and pins.
read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $::env(KIT)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SLICE_MACROS) {
  read_lef $::env(KIT)/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Below about 0.15 um a pixel the cells are not drawn, so the picture is made large and reduced
# afterwards.
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
save_image -width 900 {*}$options $::env(IMAGE_OUT)
