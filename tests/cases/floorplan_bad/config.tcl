# Settings of the bad floorplan case: two chains, layers M1 to M6
set target_utilization 62
set utilization_margin 12
set macro_halo 1.000
set max_plain_channel 12.000
set min_routing_layer M1
set max_routing_layer M6
set scan_chains 2
set scan_balance_pct 2
