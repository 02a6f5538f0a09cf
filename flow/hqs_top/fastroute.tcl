# The top's cells sit in the spine and the west column, where M2 is taken up by pin access, so M2
# keeps the platform's reserve. Above it the spine's tracks are free of cells, and the reserve is
# smaller so that the east-west buses find room where the FIFOs crowd the spine.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10
# The spine's east-west buses run on the horizontal layers. With the slices at eight groups, two
# horizontal gcells in the spine's top row, beside the north slices' pins, stayed one track over, so
# M4 and M6 keep half that reserve. M2 keeps 0.15: at 0.20, with the chains ordered by clock gate and
# the spare islands in place, the gcell at the corner of the west column and slice 0 stood two tracks
# over, and at 0.15 detailed routing still ends without a violation.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M2 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
