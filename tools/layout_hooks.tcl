# settings of the layout stages that only laypnr reads; flow/corners.tcl
# sources this file through LAYOUT_HOOKS

# the tree builder spends skew on the data paths unless -max_skew bounds it;
# 25 ps leaves the port registers well inside the specification's window
set ::clock_tree_options {-max_skew 25}

# scratch route of a metal-only change: the change's nets keep to the given
# layers, released nets route first and give way last, and the router loads
# their sound wires and adds only what is missing
proc route_change_nets {nets released layers top_layer drc_report} {
    set_net_routing -layers $layers $nets
    detailed_route -bottom_routing_layer [lindex [split $layers -] 0] -top_routing_layer $top_layer \
        -first_nets $released -output_drc $drc_report -verbose 1
}

# opens by metal alone and the router's rule violations of a finished
# layout, which is not changed
proc check_routed_layout {drc_report} {
    set opens [check_wiring -verbose]
    detailed_route -check_only -output_drc $drc_report
    set text [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $text]]
    close $text
    list $opens $violations
}
