# Timing repair leaves some long spine wires on one strong buffer, so slews are repaired once more and the cells legalized again.
repair_design
detailed_placement
check_placement
