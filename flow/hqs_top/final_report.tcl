# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis, so both
# take the sheet resistance that sign-off uses for them.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}
