# A saved stage as DEF and as a netlist without taps

read_db $::env(EXPORT_DATABASE)
write_def $::env(EXPORT_STEM).def
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_STEM).v
