orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
source flow/report_timing.tcl
