set macro_halo 5.0
set pin_channel 40.0
set north_band 110.0
set signal_layers Metal2-TopMetal1
set clock_layers Metal4-Metal5
set core_margin_y 0.0
set strip_rows 15
