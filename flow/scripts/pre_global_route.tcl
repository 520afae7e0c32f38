# Global routing preparation

# Derate the routing layers by 15% in place of the platform's 25%
# The slice's overflow sat in one corner beside its pins, 1 or 2 tracks over a capacity of 16 to 18, while the
# whole slice used 31% of its resources (slice-grt-1). The placer keeps the platform's setting.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
