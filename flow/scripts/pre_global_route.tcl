# Global routing preparation

# Derate the routing layers by 15% in place of the platform's 25%
# The slice's overflow sat in one corner beside its pins, 1 or 2 tracks over a capacity of 16 to 18, while the
# whole slice used 31% of its resources (slice-grt-1). The placer keeps the platform's setting.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Give the layers above M7 the parasitics that the platform leaves out
# The top's range ends at M8. The global router blocks the top layer of its range over a macro that obstructs the
# layer below it, so with the range ending at M7 the slices' M6 obstruction closed M7 over them too: 1,631,713 M7
# resources, against 3,305,377 with M8 in the range, and 201,216 overflows (probe on top-place-22). With M8 in the
# range but closed, 37,822 overflows were left after one pass, most of them horizontal: buses along the strip, and
# jogs over the slices, which have no other horizontal layer. So M8 carries signals, derated like the rest, and
# the estimates after global routing give it a resistance from the extraction rules and M7's capacitance.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_level >= [[$tech findLayer M8] getRoutingLevel]} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
}

# Let the top's global route end after 15 extra iterations with the overflow left, for detailed routing to take
# After 15 extra iterations 64 gcells held overflow, after 20 still 63 with 131 tracks over, and the count had
# stopped falling (top-grt-3). Every one lies in three columns under the grid's M7 strap pairs, whose M2-to-M7
# via stacks at each row block the horizontal layers where the merges' buses cross the middle of the strip. The
# flow calls the router again after its repair, so the flag is added to every call of the top's global route.
if {$::env(DESIGN_NAME) eq "itq_top" && [info commands itq_global_route_base] eq ""} {
  set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -verbose"
  rename global_route itq_global_route_base
  proc global_route {args} {
    itq_global_route_base {*}$args -allow_congestion
  }
}
