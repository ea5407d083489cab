# laypnr's own set_net_routing holds each net of $net_routes to its layers and, where one
# is given, its longest length in um, through global and detailed routing.
dict for {name route} $net_routes {
    lassign $route layers max_length
    if {$max_length eq ""} {
        set_net_routing -layers $layers [get_nets $name]
    } else {
        set_net_routing -layers $layers -max_length $max_length [get_nets $name]
    }
    incr net_routes_held
}
