# FLOORPLAN
set core_utilization 0.62
set core_aspect      1.0            ;# height over width
set core_margin      1.08
set signal_layers    M2-M5
set clock_layers     M4-M5
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54
set power_pin_layers {M6}
set pin_hor_layers   M4
set pin_ver_layers   M5

# PLACEMENT
set place_density    0.68
set place_padding    1
