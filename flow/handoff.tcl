source flow/config.tcl
source flow/libraries.tcl
set out_dir $::env(HANDOFF_DIR)
read_db $::env(LAYOUT_DIR)/final.odb

# ABSTRACT
# Every layer in use is blocked over the whole die, since the parent routes
# nothing over the block. The pins lie inside that blockage.
write_abstract_lef -bloat_occupied_layers $out_dir/keflavik_txd.lef

# NETLIST
# Taps and fillers carry no logic and are left out.
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical_cells} { lappend physical_cells $name }
}
write_verilog -remove_cells $physical_cells $out_dir/keflavik_txd.v
