# Global routing capacity
# The east pair of odd banks sends about 2,300 nets west across bank 3, where M6 is the only
# horizontal layer. The platform's reserve of 25% of the tracks on every layer left that cut
# and the channels around banks 1 and 3 short of tracks, so the global route counts every
# track and leaves the hot spots to the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# setup margin
# The stock repair on global routes reads its setup margin from the environment, so it is set
# here for this stage alone. Setup is repaired to 4 ps, because one near-critical endpoint in
# ten loses that much or more between this stage and sign-off.
set ::env(SETUP_SLACK_MARGIN) 4
