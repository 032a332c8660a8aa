# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# Thin cells are barred to ease routing, and the full adder because its LEF
# lacks the inner V1 that the router must keep clear of.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}

# FLOORPLAN
set utilization 0.42            ;# standard cells over core less macros, the aim of the first outline
set core_sites 5771             ;# 311.634 um, the released base outline (run 13)
set core_rows 540               ;# 145.800 um
set aspect 2.0                  ;# core width over height, about
set core_margin 1.08            ;# die edge to core edge, keeps both macro rows on M4 tracks
set channel_width 11.0          ;# pin channel inside each facing macro pair
set pair_gap 0.216              ;# between neighbouring pairs, at least
set macro_halo 2.0              ;# rows kept this far from every macro
set min_band 40.0               ;# central band between the macro rows, at least
set tag_gap 2.0                 ;# tag macro below or above its data macros
set pin_share 0.88              ;# north and south pins within this share of the edge, from the west
set narrow_share 0.94           ;# width of the narrow outline over the base one
set narrow_utilization 0.48     ;# starting utilization that the narrow outline gives, about
set narrow_channel_width 6.5    ;# narrow pin channels, at least, which the closed-up pairs leave
set edge_pin_layer M5
set side_pin_layer M4

# GRID
set rail_pitch 0.54
set strap_pitch_m5 5.4             ;# every 14.6 um tag macro meets at least two pairs (run 15)
set strap_pitch_m6 10.8
set strap_offset_m6 7.42           ;# a pair across every tag macro, at y 51.7 and 94.9 um (run 32)
set mesh_pitch_m7 21.6
set mesh_pitch_m8 21.6
set mesh_pitch_m9 21.6

# PLACEMENT
set place_density 0.60           ;# the placer raises it where the rows are fuller
set pin_registers {tex_ready}   ;# input ports whose registers stand at the pin (run 32)
set pin_registers_most 16       ;# registers behind such a port, at most
set signal_layers M2-M7
set clock_layers M4-M7
set clk_chains 15
set pclk_chains 1
set slvt_share 0.25             ;# SLVT cells over all cells, at most
set placed_utilization 0.65     ;# cells over core less macros after repair, at most

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 40           ;# ps, inside the sign-off's 30 to 47 ps window for port registers
set clock_cluster_size 64       ;# registers under one leaf buffer, at most
set clock_cluster_diameter 60   ;# um, span of a leaf cluster
set clock_buffer_distance 100   ;# um between tree cells, at most
set register_clock_delays 2     ;# root buffers of the register tree behind the bank gates' tap
set branch_clock_delays {u_unpack.u_clock_gate.u_cell 2}  ;# root gate, buffers ahead of it (run 32)
set branch_delay_buffer BUFx4_ASAP7_75t_L
set bank_gate_cell ICGx8DC_ASAP7_75t_L
set bank_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set bank_clock_inset 6.0        ;# um from the data macro row into the band, for the bank clock buffers
set hold_margin 2               ;# ps, at both corners
set hold_cell_padding 1         ;# sites kept free on each side of a clock tree stage hold cell
set eco_hold_margin 6           ;# ps, on extracted wires: the sign-off was up to 5.1 ps more pessimistic on the 2.0 layouts (run 32)

# ROUTING
# Share of each layer's tracks kept from the global router. M2 and M3 keep
# some room for pin access, and M4 to M7 give every track to the buses across
# the band. At 800 ps four builds (runs 31 and 32) stopped on one M2 or M3
# edge one track over its 10% reserve, in the band beside the west channels,
# with free tracks there: M2 and M3 keep 5%.
set layer_adjustments {M2 0.05 M3 0.05 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
# The narrow revision's 6.5 um pin channels carry each column's 256 write-data
# trunks and 512 read lines, which fill their M3 at the mouths. No cell pin
# there needs the M3 share, so that revision gives the router all of M3, in the
# band too, since the share holds for the whole die.
set narrow_layer_adjustments {M2 0.05 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "narrow"} { set layer_adjustments $narrow_layer_adjustments }
set congestion_iterations 100   ;# a fixed count, which also keeps the router from ending early
# The router counts overflow against the capacity less the shares above. At
# 800 ps its last rounds end on one to three tracks over that on one to three
# M2 edges, each with free tracks, where the reserve holds back some 31,700 M2
# tracks in all (run 33): so few go on to detailed routing, whose violation
# count and the sign-off's DRC judge them. A real shortage leaves hundreds.
set overflow_allowance 4        ;# tracks over the reserved capacity, all layers, that may go on to detailed routing
set detail_route_minutes 25     ;# bound on each detailed route
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
