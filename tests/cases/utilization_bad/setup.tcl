# layout settings of the bad cases
set macro_halo 2.0
