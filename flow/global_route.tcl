# ROUTING RESOURCES
# Signals stay on met1 to met4. met1 loses most capacity to cell pins and rails, and the placer
# never saw these values, so they are set here rather than in the floorplan. Over the banks met4
# is the only vertical layer, and with 0.35 on met2 and 0.1 on met4 the bank block overflowed
# vertically by about 4,900 tracks, so the vertical layers keep their full capacity.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
set_routing_layers -signal met1-met4 -clock met3-met4

# CLOCK NET RULES
# The tree builder gives its root nets a non-default rule. The global router then counted up to 200
# tracks for one such net in a single routing cell beside the banks and could not converge, so the
# clock nets are routed with the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "global_route: non-default rule taken off $ruled nets"

# TIE CELL PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
