# Bank placement settings

# Four chains, all on core_clk
set scan_chains {core_clk {0 1 2 3}}

set place_density 0.62
set place_routability 1
set max_routing_layer M6
