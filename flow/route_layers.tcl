# LAYERS
# Signals on Metal2 to Metal5. Metal2 carries the cells' pin access and the SRAM pins, so
# most of its tracks are held back from global routing; Metal3 half, the upper layers a
# sixth. With a flat fifth held back the detailed router crowded Metal2 and Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
