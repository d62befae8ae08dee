# Global routing capacity
# The east pair of odd banks sends about 2,300 nets west across bank 3, where M6 is the only
# horizontal layer. The platform's reserve of 25% of the tracks on every layer left that cut
# and the channels around banks 1 and 3 short of tracks, so the global route counts every
# track and leaves the hot spots to the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
