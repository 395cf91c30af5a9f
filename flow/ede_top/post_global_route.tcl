# Layout for the strip cut measurement and the pictures
write_def $::env(RESULTS_DIR)/5_1_grt.def
