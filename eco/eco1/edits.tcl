# ECO 1 on the routed base top: ID reads 0x4D4F5002 and STATUS[6] reads BIST busy

set block [ord::get_db_block]

proc eco_fail {message} {
  error "eco1: $message"
}

proc find_inst {name pattern} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the base"
  }
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    eco_fail "$name is $master, not $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Spares and their tie nets are dont_touch, which forbids new connections, so
# the mark is lifted for each edit and put back on the tie net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch $held
  puts "eco1 [$inst getName]/$pin -> [$net getName]"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Base cells and nets, each checked by the cells around it. The names are
# those of the release 1.6 base; on any other base a check stops the ECO.
set bit0_sum    [find_inst u_regs._0401_ AO21x1_*]
set id_word     [find_inst u_regs._0400_ AND3x1_*]
set status_word [find_inst u_regs._0394_ AND3x1_*]
set read_mask   [find_inst u_regs._0362_ AND2x2_*]
set load_buffer [find_inst rebuffer10456 BUF*]
set bit0_load   [find_inst u_regs._0407_ AO32x1_*]
set bit1_load   [find_inst u_regs._0416_ OAI22*]
set bit6_load   [find_inst u_regs._0444_ OAI21*]
set bit0_reg    [find_inst {u_regs.response_data[0]$_DFFE_PP_} SDFH*]
set bit1_reg    [find_inst {u_regs.response_data[1]$_DFFE_PP_} SDFH*]
set bit6_reg    [find_inst {u_regs.response_data[6]$_DFFE_PP_} SDFH*]
set busy_reg    [find_inst {u_bist_seq.busy$_SDFFE_PP0P_} SDFH*]

# The ID word compare enters bit 0's sum; the read mask holds the write and
# alignment checks
set id_compare [pin_net $id_word Y]
if {[pin_net $bit0_sum B] ne $id_compare} {
  eco_fail "u_regs._0401_/B is not the ID word compare"
}
set status_compare [pin_net $status_word Y]
set mask [pin_net $read_mask Y]

# The load enable of bit 0's load term, taken ahead of its buffer, where
# bit 6's register stands
set load [pin_net $bit0_load A3]
if {[pin_net $bit0_load A1] ne $mask || [pin_net $bit0_reg D] ne [pin_net $bit0_load Y]} {
  eco_fail "u_regs._0407_ is not bit 0's load term"
}
if {[pin_net $load_buffer Y] ne $load} {
  eco_fail "rebuffer10456 does not drive the load enable"
}
set load_local [pin_net $load_buffer A]
if {[pin_net $bit1_load B2] ne $load || [pin_net $bit6_load A2] ne $load} {
  eco_fail "bits 1 and 6 do not load on the net of u_regs._0407_/A3"
}

# Bit 1 loads the inverse of its sum (OAI22 A2); bit 6 loads its next value
if {[pin_net $bit1_reg D] ne [pin_net $bit1_load Y] || [pin_net $bit1_load A1] eq $load} {
  eco_fail "u_regs._0416_ is not bit 1's load term"
}
set bit1_sum_n [pin_net $bit1_load A2]
set bit6_next [pin_net $bit6_load Y]
if {[pin_net $bit6_reg D] ne $bit6_next} {
  eco_fail "u_regs._0444_ does not drive response_data\[6\]/D"
}
set busy_n [pin_net $busy_reg QN]

# Free spares of one cluster, the cluster nearest a register that has them all
proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_cluster {reg wanted} {
  set block [ord::get_db_block]
  lassign [$reg getLocation] target_x target_y
  set best {}
  foreach tie_cell [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$tie_cell getName] -> cluster]} continue
    if {![string match TIELO* [[$tie_cell getMaster] getName]]} continue
    set tie [pin_net $tie_cell L]
    set free {}
    foreach inst [$block getInsts] {
      if {![string match "spare_${cluster}_*" [$inst getName]]} continue
      if {[is_free $inst $tie]} {
        dict lappend free [[$inst getMaster] getName] $inst
      }
    }
    set cells {}
    set complete 1
    foreach {pattern count} $wanted {
      set found {}
      dict for {master insts} $free {
        if {[string match $pattern $master]} { set found [concat $found $insts] }
      }
      if {[llength $found] < $count} { set complete 0; break }
      dict set cells $pattern [lrange $found 0 [expr {$count - 1}]]
    }
    if {!$complete} continue
    lassign [$tie_cell getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set tiehi [[ord::get_db_block] findInst spare_${cluster}_tiehi]
      set best [list $distance $cluster $tie [pin_net $tiehi H] $cells]
    }
  }
  if {$best eq ""} {
    eco_fail "no spare cluster has $wanted free"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco1 spare cluster %s, %.1f um from %s" [lindex $best 1] \
    [expr {double([lindex $best 0]) / $dbu}] [$reg getName]]
  return $best
}

# The west lane's cluster: bit 0's tie, bit 1, and the STATUS read during
# BIST. Bit 6's register stands in the east lane, so that term crosses the
# ring column on M6.
lassign [nearest_cluster $bit1_reg {NAND2x1_* 2 NAND3x1_* 1 INVx2_* 1 NOR2x1_* 1}] \
  distance west_cluster west_tie0 west_tie1 west_cells
lassign [dict get $west_cells NAND2x1_*] nand_id nand_bit1
set nand3 [lindex [dict get $west_cells NAND3x1_*] 0]
set inv [lindex [dict get $west_cells INVx2_*] 0]
set nor [lindex [dict get $west_cells NOR2x1_*] 0]
lassign [nearest_cluster $bit6_reg {AO21x1_* 1}] distance east_cluster east_tie0 east_tie1 east_cells
set ao21 [lindex [dict get $east_cells AO21x1_*] 0]

# Bit 0: the ID term leaves the sum
move_pin $bit0_sum B $west_tie0

# Bit 1: its inverted sum ANDed with the inverted ID read select
set id_read_n [new_net eco1_id_read_n]
set bit1_nand [new_net eco1_bit1_nand]
set bit1_sum_eco [new_net eco1_bit1_sum_n]
move_pin $nand_id A $id_compare
move_pin $nand_id B $mask
move_pin $nand_id Y $id_read_n
move_pin $nand_bit1 A $bit1_sum_n
move_pin $nand_bit1 B $id_read_n
move_pin $nand_bit1 Y $bit1_nand
move_pin $inv A $bit1_nand
move_pin $inv Y $bit1_sum_eco
move_pin $bit1_load A2 $bit1_sum_eco

# Bit 6: the next value ORed with the load of a STATUS read during BIST
set status_read_n [new_net eco1_status_read_n]
set status_busy [new_net eco1_status_busy]
set bit6_eco [new_net eco1_bit6_next]
move_pin $nand3 A $status_compare
move_pin $nand3 B $mask
move_pin $nand3 C $west_tie1
move_pin $nand3 Y $status_read_n
move_pin $nor A $status_read_n
move_pin $nor B $busy_n
move_pin $nor Y $status_busy
move_pin $ao21 A1 $load_local
move_pin $ao21 A2 $status_busy
move_pin $ao21 B $bit6_next
move_pin $ao21 Y $bit6_eco
move_pin $bit6_reg D $bit6_eco
