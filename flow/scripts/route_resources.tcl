# ============================================================================
# route_resources.tcl  Layer ranges and resources of every global route
# ============================================================================

# Every session that routes globally, or routes again the nets that its
# repair touched, uses the same layer ranges and resources, so that a net
# is routed again as it was routed first.
proc set_route_resources {} {
    global signal_layers clock_route_layers route_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_route_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
