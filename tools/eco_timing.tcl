# Extraction for timing in the ECO stage; the router's extraction option brings the parasitics into
# the timer at once.
extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
