# Picture of a placed slice from its DEF.
read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $::env(KIT)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SLICE_MACROS) {
  read_lef $::env(KIT)/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros, pins and the M5 and M6 straps; the M1 and M2 rails would hide the cells.
set shown {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 M7 V6 V7 M8 V8 M9 V9 Pad} {
  lappend shown [list "Layers/$layer" false]
}
save_image -width 480 {*}[concat {*}[lmap option $shown {list -display_option $option}]] $::env(IMAGE_OUT)
