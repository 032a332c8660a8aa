# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set thin_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set utilization 0.42            ;# standard cells over core less macros
set aspect 2.0                  ;# core width over height
set core_margin 1.08            ;# die edge to core edge, keeps both macro rows on M4 tracks
set channel_width 11.0          ;# pin channel inside each facing macro pair
set macro_halo 2.0              ;# rows kept this far from every macro
set min_band 40.0               ;# central band between the macro rows, at least
set tag_gap 2.0                 ;# tag macro below or above its data macros
set pin_share 0.88              ;# north and south pins within this share of the edge, from the west
set narrow_share 0.94           ;# width of the narrow outline over the base one
set edge_pin_layer M5
set side_pin_layer M4

# GRID
set rail_pitch 0.54
set strap_pitch_m5 10.8
set strap_pitch_m6 10.8
set mesh_pitch_m7 21.6
set mesh_pitch_m8 21.6
set mesh_pitch_m9 21.6

# PLACEMENT
set place_density 0.60           ;# the placer raises it where the rows are fuller
set signal_layers M2-M7
set clock_layers M4-M7
set clk_chains 15
set pclk_chains 1
set slvt_share 0.25             ;# SLVT cells over all cells, at most
set placed_utilization 0.65     ;# cells over core less macros after repair, at most
