# Setup and hold repair of the ECO stage on the routed, extracted design, with the router's own
# routed repair, which places, routes and extracts its cells again and undoes rounds that lose.
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args "-ext_model_file $::env(KIT)/rcx_patterns.rules"
