# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Scan twin of a plain flop master, or an empty string. The twins keep the
# QN output of the DFFHQN and DFFLQN masters, and the Q-output x4 masters
# get the x4 twin with an inverter behind it
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cell area after the swap, in square microns, for sizing the core
proc area_with_scan {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {[llength $twin]} {
      set master [$db findMaster [lindex $twin 0]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Replaces every plain flop by its scan twin under the same name, and ties SE
# to the scan enable port. The masters differ in pins, so each flop is
# rebuilt rather than swapped in place. A Q-output master becomes a QN
# master with an inverter behind it. SI stays open until the chains are
# stitched
proc swap_scan_flops {scan_enable_port inverter_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set inverter [$db findMaster $inverter_master]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {![llength $twin]} continue
    lassign $twin twin_name invert
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm SE] connect $enable_net
    foreach pin {CLK D} {
      if {[dict exists $pins $pin]} {
        [$flop findITerm $pin] connect [dict get $pins $pin]
      }
    }
    if {$invert && [dict exists $pins Q]} {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      set cell [odb::dbInst_create $block $inverter ${name}_qinv]
      [$cell findITerm A] connect $qn_net
      [$cell findITerm Y] connect [dict get $pins Q]
      incr inverted
    } elseif {[dict exists $pins QN]} {
      [$flop findITerm QN] connect [dict get $pins QN]
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with an output inverter"
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Splits the placed scan flops into as many chains as there are scan-in
# ports, in vertical bands of equal flop count, and orders each band in a
# serpentine that ends at the south edge. The last flop drives its scan-out
# port in functional mode too, so it must stand near the pins. Every flop's
# QN drives the next SI, so the chain inverts at each stage. The scan-out port loses whatever drove it,
# and gets a buffer where the last flop already drives another port
proc stitch_scan_chains {scan_in_ports scan_out_ports excluded_pattern buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    if {[string match $excluded_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set chain_count [llength $scan_in_ports]
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  set row_pitch [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $band {
      lassign $flop inst x y
      set stripe [expr {$y / $row_pitch}]
      set key [expr {$stripe % 2 ? -$x : $x}]
      lappend ordered [list $inst $stripe $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -decreasing -index 1 $ordered]

    set in_net [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]
    set previous $in_net
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    # the output port takes the last flop's net, and its old driver goes
    set out_term [$block findBTerm [lindex $scan_out_ports $chain]]
    set out_net [$out_term getNet]
    if {$out_net ne "NULL"} {
      $out_term disconnect
      drop_unloaded_net $out_net
    }
    if {[llength [$previous getBTerms]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out${chain}_buf]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_out${chain}_net]
      [$buffer findITerm Y] connect $previous
    }
    $out_term connect $previous
    lappend lengths [llength $ordered]
  }
  puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
  return $lengths
}

# Removes a net that drives nothing, with every cell that only fed it
proc drop_unloaded_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} return
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      drop_unloaded_net $input
    }
  }
  odb::dbNet_destroy $net
}
