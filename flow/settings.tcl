# floorplan
set utilisation 0.48
set aspect_ratio 1.2
set scan_allowance 0.12
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# macros
set macro_halo 2.0
set bank_master fakeregfile_128x64
set buffer_master fakeram7_256x256
set macro_orientations {R0 MY}
set macro_grid_x 0.432
set macro_grid_y 2.16

# pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set pin_sides {cand_ west dec_ east reg_ south scan_ south core_ south cfg_ south}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20
set tap_reach 30

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# scan
set scan_chains 16
set cfg_chain 15
set core_clock core_clk
set cfg_clock cfg_clk

# placement
set place_density 0.62
# cells
# flops stay LVT as synthesis left them, and the x1p and xp cells crowd M1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_75t_R DFF*_75t_SL SDF*_75t_R SDF*_75t_SL}

# hold
# covers an encoder core's clock tree of up to about 200 ps at SS ahead of the
# clock pins (16 ps at the worst input), with 2 ps for the spread between the
# flow's timing and sign-off's
set input_hold_margin 18
