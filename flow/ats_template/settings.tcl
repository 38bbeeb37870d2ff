# FLOORPLAN
set core_utilization 0.60
set core_aspect      1.26           ;# height over width
set core_margin      1.08
set signal_layers    M2-M6
set clock_layers     M4-M6
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54
set power_pin_layers {M6}
set pin_hor_layers   {M4 M6}
set pin_ver_layers   M5
set pair_channel     12.0           ;# between the two macros of an above row, for their registers

# PLACEMENT
set place_density    0.66
set place_padding    1
