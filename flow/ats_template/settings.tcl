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
set pair_gap         2.0            ;# between the backs of two above rows on one edge

# PLACEMENT
set place_density    0.66
set place_padding    1
set port_registers_at_pins 1      ;# hold each port register beside its pin while the rest is placed
set case_ports       {scan_en}     ;# held by case analysis in the functional mode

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
set clock_macro_clearance  3.0           ;# um around a macro where no tree buffer is a BUFx24
set clock_latency_of       ""           ;# level whose mean latency at SS the root delay matches

# REPAIR
set setup_margin           0
set hold_margin            6            ;# ps, for flat timing, which reads hold 4 to 6 ps worse inside a partition
set hold_cells             {HB*xp67_ASAP7_75t_R}
set repair_slvt           1            ;# 1 lets repair behind the placement take SLVT cells
set slvt_cap               27           ;# percent of the cells; the limit is 28
set slvt_swap_slack        25           ;# ps of setup slack that an SLVT cell needs to go back to LVT

# ROUTING
set route_adjustment       0.15
set filler_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
