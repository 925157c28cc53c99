# GLOBAL ROUTING CAPACITY
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The congestion report lists every routing cell over the adjusted capacity. The stage stops where the
# router finds the die unlikely to close in detailed routing (GRT-9012), once the report is written.
proc route_globally {report} {
    tee -variable messages [list global_route -allow_congestion -congestion_report_file $report]
    set file [open $report]
    set cells [regexp -all {congestion:} [read $file]]
    close $file
    puts "Routing cells over the adjusted capacity: $cells (listed in $report)"
    if {[regexp {\[[A-Z]+ GRT-9012\][^\n]*} $messages overflow]} {
        return $overflow
    }
    return ""
}
