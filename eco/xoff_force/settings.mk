# XOFF FORCE
ECO_SLICE_REASON := metal-only ECO on the slice of release 2.0: the XOFF_FORCE register on spare cells
ECO_TOP_REASON := metal-only ECO on the top of release 2.0: the AHB slave's address map takes offset 0x001C
ECO_METAL := 1
ECO_SLICE_LAYERS := M2-M4
ECO_TOP_LAYERS := M2-M4
