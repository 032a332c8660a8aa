source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(LAYOUT_DIR)
read_db $out_dir/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, then meshes on M7, M8 and M9, whose
# M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.2
# The M6 pairs are placed to cross the 6 um tall tag macros of both rows:
# between two pairs (offset 1.2), a tag macro's current ran along the thin M5
# straps to the next M6 strap, and at 1.25 GHz the four tag macros had the
# worst drop of the block (run 31: 2.06 to 2.26% against 1.79% for the worst
# standard cell).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch_m7 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch_m8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch_m9 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default vias between M6 and M7 stand closer than the V6 spacing rule, and
# those between M8 and M9 break the GDS merge: both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' M4 supply bars join the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram7_64x28} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
require_supplies

write_db $out_dir/grid.odb
write_def $out_dir/grid.def
