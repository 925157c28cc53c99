# NET LAYER RANGES
# The router keeps the range of set_routing_layers -clock in its global routes only; its detailed
# routing leaves the guides where a lower layer is shorter. A range of the net's own binds both, with
# ways into pins left free.
proc keep_net_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
    }
}

# CONSTRAINT NOTES
# The router's timer notes (STA-3792) that it cannot know whether some of a slice's scan inputs switch
# together. It names scan_in[2], [6] and [7] of slices 1 to 3, which lockup latches feed from the chain
# ends of the slice before, where those chains end on registers behind a clock gate. Shift timing across
# the slices is judged by the sign-off's shift mode and by flat timing.
proc tolerated_constraint_messages {} {
    return {STA-3792}
}
