# Stand-in connection change for the metal-only ECO: like inputs of three
# spine gates near the south edge swap nets, so the logic stays the same
# while six nets need new wiring

proc swap_pins {block instance first second} {
  set inst [$block findInst $instance]
  set pin_a [$inst findITerm $first]
  set pin_b [$inst findITerm $second]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
}

set block [ord::get_db_block]
swap_pins $block u_regs._0353_ A B
swap_pins $block u_regs._0357_ A B
swap_pins $block u_regs._0614_ A B
