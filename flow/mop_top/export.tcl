# DEF of a saved stage, for the early sign-off run and the congestion picture
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
