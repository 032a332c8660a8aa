source flow/config.tcl
source flow/scan_order.tcl
read_db $::env(LAYOUT_DIR)/final.odb
check_scan_chains $::env(SCAN_CHAINS)
