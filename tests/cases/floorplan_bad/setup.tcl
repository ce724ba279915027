# Slice settings with a utilization target and a routing layer off the specification
set utilization 0.70
set growth 0.10
set macro_halo 2.0
set core_margin 1.08
set max_layer M7
set spare_growth 1.1
