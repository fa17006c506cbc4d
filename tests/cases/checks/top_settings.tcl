set max_routing_layer M7
set macro_halo {2 2}
