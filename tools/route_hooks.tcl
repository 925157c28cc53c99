# NET LAYER RANGES
# The router keeps the range of set_routing_layers -clock in its global routes only; its detailed
# routing leaves the guides where a lower layer is shorter. A range of the net's own binds both, with
# ways into pins left free.
proc keep_net_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
    }
}
