# Every flip-flop becomes its mux-D scan twin with the same drive and Vt. The scan cell has QN only,
# like the flop that it replaces, so the function is unchanged and chains invert from stage to stage.
# The instances keep their names so that equivalence and sign-off pair registers by name.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "The slice has no scan_en port."
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}

# A register without a scan twin would leave the chains short of full scan.
if {[llength $left]} {
  utl::error FLW 911 "No scan twin for [llength $left] registers, such as [lindex $left 0]."
}
utl::info FLW 912 "Swapped $swapped flip-flops for scan flip-flops."
