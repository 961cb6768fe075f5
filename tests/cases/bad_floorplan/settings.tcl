set core_margin 2.16
set macro_halo 2.16
set utilization 0.53
set routing_layers M2-M9
