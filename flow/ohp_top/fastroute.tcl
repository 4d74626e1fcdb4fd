# M6 is the only horizontal layer over the SRAM rows and the partitions' east buses cross them on
# it, so it carries three times the share of the other layers. M6 and M7 hold no signal pins of
# cells or macros, so they give up 15% of their tracks to the router's margin where the lower
# layers, with the pin fields, keep the platform's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
