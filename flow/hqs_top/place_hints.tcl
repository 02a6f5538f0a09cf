source $::env(TOP_PLAN)
lassign [dict get $top_plan west] west_left west_bottom west_right west_top
lassign [dict get $top_plan spine] spine_left spine_bottom spine_right spine_top
set centre [dict get $top_plan centre]

# A region is a fence in both directions: its cells stay inside, and no other cell, port buffer or
# repair buffer may enter. So the regions are kept small, off the pin edges, and most of the spine stays free.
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
# The enqueue buffers and the dispatcher sit by the enqueue pins, and the grant ports by theirs, a few
# microns in from the edge, where the port buffers go.
set edge_strip 3.0
set inner [expr {$west_left + $edge_strip}]
hint enqueue [list $inner [expr {$centre - 12}] $west_right [expr {$centre + 20}]] \
  {g_enq[ u_dispatch. u_core_reset_sync.}
hint grant_north [list $inner [expr {$centre + 20}] $west_right [expr {$centre + 56}]] \
  {g_grant[0]. g_grant[1]. g_grant[2]. g_grant[3].}
hint grant_south [list $inner [expr {$centre - 48}] $west_right [expr {$centre - 12}]] \
  {g_grant[4]. g_grant[5]. g_grant[6]. g_grant[7].}

# The AHB slave takes the north-west corner under its pins.
hint register_access [list $west_left [expr {$west_top - 40}] $west_right [expr {$west_top - $edge_strip}]] \
  {u_ahb. u_ahb_reset_sync.}

# SPINE
# Each head-update FIFO sits in the half of the spine that faces its slice, in front of the slice's
# head-update pins. The spine stages stay free, so the placer can put them midway to the west column.
# A 40 um fence around a four-entry FIFO was filled only in its west third, and the grant stages and
# the configuration bus piled up against it, where their wires cross the fence: 4 gcells one track
# over. A 20 um fence leaves them the space in front of the pins. The twelve-entry FIFO has three times
# the cells: in a 20 um fence the spine's horizontal tracks there ran up to 2 over, and fences of 30
# and 45 um across the half's height overflowed at their west edges, where the spine's other cells
# and the repair buffers of its long wires piled up. So the fence is 30 um long but leaves the middle
# 8 um of the spine free, where those cells can pass it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach k {0 1 2 3 4 5 6 7} {
  set pin [[$block findInst u_slice$k] findITerm hu_valid]
  set x [expr {[lindex [$pin getAvgXY] 1] / double($dbu)}]
  if {$k < 4} {
    set box [list [expr {$x - 15}] [expr {$centre + 4}] [expr {$x + 15}] $spine_top]
  } else {
    set box [list [expr {$x - 15}] $spine_bottom [expr {$x + 15}] [expr {$centre - 4}]]
  }
  hint fifo_$k $box [list "g_spine\[$k\].u_hu_fifo."]
}

# XOFF is registered where its pins enter, at the east end of the spine.
hint xoff [list [expr {$spine_right - 12}] $spine_bottom [expr {$spine_right - $edge_strip}] $spine_top] {u_xoff.}

# The credit hold's flags between the enqueue buffers and the spine stages sit in the middle of the spine
# beside the west column. Left to the placer, they and the dispatcher's order logic filled the corner
# under slice 0's pins, whose horizontal tracks then ran out in global route (run 058).
hint hold_flags [list [expr {$west_right + 6}] [expr {$centre - 8}] [expr {$west_right + 40}] [expr {$centre + 8}]] \
  {blocking_q stalled_q pressed_q offer_q offer_slice_q taken_q taken_queue_q probe_ moves_q ports_moved_q \
   ports_full_q quiet_q recovery_q refill_q refilled_q any_backlog_q}
