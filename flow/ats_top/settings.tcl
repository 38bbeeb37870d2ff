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
set pad_pitch        50.0           ;# um, bump pads of each rail in x and y
set partition_halo   0.5            ;# um around a partition clear of the top's straps below M7

# SCAN
set scan_previous_partition u_lane1 ;# the top's segments follow lane 1's, the last partition in every chain

# PLACEMENT
set place_density    0.35
set place_padding    1
set port_registers_at_pins 0      ;# the top's ports meet register files and partitions
set case_ports       {scan_en test_mode} ;# held by case analysis in the functional mode

# CLOCK TREE
# Strong buffers and large clusters keep the tree shallow. The limits are
# at SS, where the clock pins' slew of 60 ps is about 40 ps at TT.
set clock_root_buffer      BUFx24_ASAP7_75t_R
set clock_buffers          {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_cluster_size     32
set clock_cluster_diameter 50           ;# um
set clock_buffer_distance  100          ;# um
set clock_max_slew         60           ;# ps
set clock_max_skew         30           ;# ps, so that port registers stay near the mean arrival
set sram_clock_buffer      BUFx12f_ASAP7_75t_R ;# one for each SRAM clock pin, beside a leaf of the tree
set clock_delay_buffer     BUFx4_ASAP7_75t_R
set clock_latency_of       ""           ;# level whose mean latency at SS the root delay matches

# REPAIR
set setup_margin           0
set hold_margin            6            ;# ps, for flat timing, which reads hold 4 to 6 ps worse inside a partition
set hold_cells             {HB*xp67_ASAP7_75t_R}
set eco_free_hold_cells    1            ;# the timing ECO may size the delay cells too
set repair_slvt           1            ;# 1 lets repair behind the placement take SLVT cells
set slvt_cap               27           ;# percent of the cells; the limit is 28
set slvt_swap_slack        25           ;# ps of setup slack that an SLVT cell needs to go back to LVT

# ROUTING
set route_adjustment       0.25
set filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CHECKS
# Endpoints that no mode times by design: the upper half of the register
# write data, which no register reads, and the D pins of the two reset
# synchronizers' first stages. Those take the asynchronous rst_n and
# reg_rst_n, bounded only by the unclocked set_max_delay from the reset
# ports, so the layout never repairs these two paths and only sign-off
# times them.
set unconstrained_expected {{reg_wdata\[1[6-9]\]} {reg_wdata\[2[0-9]\]} {reg_wdata\[3[01]\]}
                            {u_reset.u_rst_sync.stage1$_DFF_P_/D} {u_reset.u_reg_rst_sync.stage1$_DFF_P_/D}}
