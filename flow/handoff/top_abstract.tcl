read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# M7 BANDS
# The bands are routing blockages of the layout. An abstract that kept them would close them to the
# chip's buses, so they are taken out of this session's copy before it is written.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands $obstruction
  }
}
if {[llength $bands] != $::env(HANDOFF_BANDS)} {
  error "top_abstract: found [llength $bands] full-height M7 blockages, not $::env(HANDOFF_BANDS)"
}
foreach obstruction $bands {
  odb::dbObstruction_destroy $obstruction
}

# OTHER LAYERS
# The chip has no routing of its own over the block but for the bands, so every other metal layer
# is obstructed whole, as in the slice's abstract. M7 is obstructed only where the block draws.
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# ABSTRACT
write_abstract_lef $::env(HANDOFF_LEF)

# The whole-layer abstract is kept outside the hand-off, to show that the band check fails on it.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WHOLE_LAYER_LEF)
