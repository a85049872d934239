# After the floorplan: scan flops

source flow/common/scan_swap.tcl
