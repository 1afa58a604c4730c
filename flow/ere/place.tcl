# Top placement settings

# Chains 0 to 2 on core_clk, chain 3 on apb_clk
set scan_chains {core_clk {0 1 2} apb_clk {3}}

# The spine is about a tenth full, so a dense target keeps each module
# together and its wires short. Routability mode is off: it reads the bank
# rows, which leave the top only M7, as overflow and spreads the spine's cells.
set place_density 0.70
set place_routability 0
set max_routing_layer M7
