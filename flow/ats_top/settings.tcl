# FLOORPLAN
set core_margin      1.08
set channel          12.0           ;# between partitions, and between lanes 0 and 2
set keep_out         25.0           ;# all-layer square in the north-east corner
set signal_layers    M2-M7
set clock_layers     M4-M7
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54
set power_pin_layers {M9}
set pin_hor_layers   {M4 M6}
set pin_ver_layers   {M5 M7}

# SCAN
set scan_next_partition u_lane0     ;# the top's segments feed lane 0's

# PLACEMENT
set place_density    0.35
set place_padding    1
