source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# Slice k takes slot k: the north row in R0 and the south row in MX, so every pin edge faces the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hqs_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] instances of hqs_slice, not 8"
}

foreach inst $slices {
  if {![regexp {u_slice([0-7])$} [$inst getName] -> k]} {
    error "floorplan: [$inst getName] is no slice slot"
  }
  lassign [lindex [dict get $top_plan slots] $k] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# M7 RESERVATION
# The chip's fabric buses cross the block on M7 over the middle of each slice column.
lassign [dict get $top_plan die] die_width die_height
set m7 [[ord::get_db_tech] findLayer M7]
foreach band [dict get $top_plan bands] {
  lassign $band left right
  odb::dbObstruction_create $block $m7 \
    [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($die_height * $dbu)}]
}
