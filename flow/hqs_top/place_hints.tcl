source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $top_plan die] die_width die_height
lassign [dict get $top_plan west] west_left west_bottom west_right west_top
lassign [dict get $top_plan spine] spine_left spine_bottom spine_right spine_top
set centre [dict get $top_plan centre]
set slots [dict get $top_plan slots]
lassign [dict get $top_plan slice] slice_width slice_height

# Each region holds the cells whose names begin with one of the prefixes; other cells may still use it.
proc hint {name box prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "place_hints: no cell begins with $prefixes"
  }
  puts "place_hints: $name holds $count cells"
}

# WEST COLUMN
# Input buffers and the dispatcher sit by the enqueue pins, and each grant port by its own pins.
# Regions must not overlap, or the legalizer cannot place their members.
hint enqueue [list $west_left [expr {$centre - 16}] $west_right [expr {$centre + 16}]] {g_enq[ u_dispatch. u_core_reset_sync.}
hint grant_north [list $west_left [expr {$centre + 16}] $west_right [expr {$centre + 64}]] {g_grant[0]. g_grant[1]. g_grant[2]. g_grant[3].}
hint grant_south [list $west_left [expr {$centre - 64}] $west_right [expr {$centre - 16}]] {g_grant[4]. g_grant[5]. g_grant[6]. g_grant[7].}

# The AHB slave takes the north-west corner under its pins.
hint register_access [list $west_left [expr {$west_top - 48}] $west_right $west_top] {u_ahb. u_ahb_reset_sync.}

# SPINE
# Each slice's FIFO and pipeline stage sit in the half of the spine that faces it.
foreach k {0 1 2 3 4 5 6 7} {
  set left [lindex $slots $k 0]
  set right [expr {$left + $slice_width}]
  if {$k < 4} {
    set box [list $left $centre $right $spine_top]
  } else {
    set box [list $left $spine_bottom $right $centre]
  }
  hint spine_$k $box [list "g_spine\[$k\]."]
}

# XOFF is registered where its pins enter, at the east end of the spine.
hint xoff [list [expr {$spine_right - 16}] $spine_bottom $spine_right $spine_top] {u_xoff.}
