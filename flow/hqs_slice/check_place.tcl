# The placed slice must be legal, its macros on grid and apart, every supply pin joined, and every
# endpoint timed, or the flow stops here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

# PLACEMENT
check_placement -verbose

# MACROS
set faults {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set next [$other getBBox]
    if {min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
        && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$term getMTerm] getName] is on no $kind net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINTS
if {![check_setup -verbose]} {
  lappend faults "the constraints leave endpoints or ports untimed"
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "check_place: $fault"
  }
  utl::error FLW 940 "[llength $faults] faults in the placed slice."
}
utl::info FLW 941 "[llength $macros] macros legal, supplies joined, every endpoint timed."
