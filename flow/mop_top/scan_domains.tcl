# The pclk flops, by the timer's clocks, and the order rule that both scan steps keep

set apb_flops [dict create]
foreach cell [all_registers -clock pclk -cells] { dict set apb_flops [get_full_name $cell] 1 }
if {![dict size $apb_flops]} {
  error "scan_domains.tcl: no register on pclk"
}

# The timer's names lack the database's escapes
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# A first synchronizer stage must not end a chain or a domain's part of one,
# since its output would then reach a port or another clock's flop.
proc first_stage_last {order} {
  set last [lindex $order end]
  if {[llength $order] > 1 && [string match *stage1* [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}
