# MACROS BY STORE
proc store_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "Expected $count $master macros named $pattern, found [llength $found]."
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orientation args} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$args
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "macro %-36s %-5s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Positions go on the 0.054 um site grid across and the 0.048 um M4 pitch up, so that every
# macro pin lies on an M4 track.
proc across {x} { expr {round($x / 0.054) * 0.054} }

set queue [store_macros fakeram7_256x32 $::env(QUEUE_MACROS) 4]
set profile [store_macros fakeram7_256x32 $::env(PROFILE_MACRO) 1]
set subscriber [store_macros fakeram7_128x64 $::env(SUBSCRIBER_MACROS) 2]
set calendar [store_macros fakeram7_64x256 $::env(CALENDAR_MACRO) 1]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set flank_top $::env(FLANK_TOP)
set gap $::env(MACRO_STACK_GAP)

# QUEUE STORE, WEST FLANK
# Two columns of two, mirrored so that both pin edges face east. The outer column's pins route
# out through the channel between the columns and over the inner column on M5 and M6.
lassign [size [lindex $queue 0]] queue_width queue_height
set inner_column [across [expr {$core_left + $queue_width + $::env(QUEUE_CHANNEL)}]]
foreach inst $queue column {outer outer inner inner} level {upper lower upper lower} {
  set x [expr {$column eq "outer" ? $core_left : $inner_column}]
  set y [expr {$level eq "upper" ? $flank_top - $queue_height : $flank_top - 2 * $queue_height - $gap}]
  place $inst $x $y MY
}

# PROFILE AND SUBSCRIBER STORES, EAST FLANK
# Pins face west. The profile sits on top with its pin edge in line with the banks' edges.
lassign [size [lindex $subscriber 0]] bank_width bank_height
lassign [size $profile] profile_width profile_height
set east_column [across [expr {$core_right - $bank_width}]]
if {$east_column + $bank_width > $core_right} {
  set east_column [expr {$east_column - 0.054}]
}
place $profile $east_column [expr {$flank_top - $profile_height}] R0
place [lindex $subscriber 1] $east_column [expr {$flank_top - $profile_height - $bank_height - $gap}] R0
place [lindex $subscriber 0] $east_column [expr {$flank_top - $profile_height - 2 * ($bank_height + $gap)}] R0

# CALENDAR, NORTH-EAST CORNER
# Upright against the east edge, with its pins facing west over the north logic. Turned by 90
# degrees, its M4 pins would lie along a horizontal edge, where the router finds no access point.
# In the middle of the north edge, logic placed east of it fed its west pins over it on M6 alone,
# and the global route overflowed there.
# The global router's gcells are ROUTE_GCELL wide from the die's origin. The pin edge stands on the
# last site short of a gcell boundary, so that the gcell that holds the pins is not cut by the macro.
lassign [size $calendar] calendar_width calendar_height
set gcell $::env(ROUTE_GCELL)
set boundary [expr {floor(($core_right - $calendar_width) / $gcell) * $gcell}]
set x [expr {(ceil($boundary / 0.054 - 1e-6) - 1) * 0.054}]
set y [expr {floor(($core_top - $calendar_height) / 2.16) * 2.16}]
place $calendar $x $y R0

# KEEP-OUTS
# Neither the queue channel nor the pocket beside the profile is wide enough for tapped rows.
proc edges {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [edges [lindex $queue 1]] outer_left channel_bottom channel_left
lassign [edges [lindex $queue 2]] channel_right - - channel_top
odb::dbBlockage_create [ord::get_db_block] $channel_left $channel_bottom $channel_right $channel_top
lassign [edges $profile] - pocket_bottom pocket_left pocket_top
odb::dbBlockage_create [ord::get_db_block] $pocket_left $pocket_bottom [$core xMax] $pocket_top

# The wires into the calendar's 521 pins crowded the global route in front of its pin edge, so the
# global placer keeps cells out of a strip there. The blockage is soft because the rows' end caps
# stand in it.
lassign [edges $calendar] pins_right strip_bottom - strip_top
set strip_left [expr {$pins_right - round($::env(CALENDAR_PIN_STRIP) * $dbu)}]
set strip [odb::dbBlockage_create [ord::get_db_block] $strip_left $strip_bottom $pins_right $strip_top]
$strip setSoft
