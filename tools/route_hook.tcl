# The router's own layer range and length bound for a set of nets. Nets with a length bound
# are routed first and give way last; nets behind later buffers keep the range.
proc route_nets_on {nets layers max_length} {
    set_net_routing -layers $layers -max_length $max_length $nets
}
