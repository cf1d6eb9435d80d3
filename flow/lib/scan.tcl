# ============================================================================
# scan.tcl  Scan flop swap, clock gate enables and chain stitching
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
# Clock gate test enables
# ----------------------------------------------------------------------------

proc driven_by_tie_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Synthesis ties the test enable of the clock gates it infers low. Each such
# SE joins the scan enable port, so that every register is clocked while the
# chains shift. The RTL's own gates also open on test_mode, but these must
# not: with scan_en low the netlist has to stay equal to the synthesized
# one. Tie cells left without loads go
proc join_clock_gate_enables {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set tied {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || [driven_by_tie_low $net]} {
      lappend tied $se
    }
  }

  set tie_nets {}
  foreach se $tied {
    set net [$se getNet]
    if {$net ne "NULL"} {
      $se disconnect
      lappend tie_nets $net
    }
    $se connect $enable_net
  }
  foreach net [lsort -unique $tie_nets] {
    drop_unloaded_net $net
  }
  puts "scan: [llength $tied] clock gate test enables joined to [$enable_net getName]"
  return [llength $tied]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Scan flops with their placement, as {inst x y}
proc placed_scan_flops {} {
  set flops {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Splits {inst x y} entries into count groups of equal size along x
# (index 1) or y (index 2)
proc split_evenly {flops count index} {
  set flops [lsort -integer -index $index $flops]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  }
  return $groups
}

# Orders {inst x y} entries into a serpentine of horizontal stripes, the
# stripe farthest from the end point first, so that the chain finishes in
# the stripe nearest to it and runs towards it there
proc serpentine {flops end_x end_y stripe_um} {
  set stripe_height [expr {round($stripe_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set stripes {}
  foreach flop $flops {
    dict lappend stripes [expr {[lindex $flop 2] / $stripe_height}] $flop
  }
  set end_stripe [expr {$end_y / $stripe_height}]
  set order [lsort -integer -decreasing -index 1 \
    [lmap stripe [dict keys $stripes] {list $stripe [expr {abs($stripe - $end_stripe)}]}]]

  # the last stripe runs towards the end point, the others alternate
  set members [dict get $stripes [lindex $order end 0]]
  set xs [lmap flop $members {lindex $flop 1}]
  set min_x [tcl::mathfunc::min {*}$xs]
  set max_x [tcl::mathfunc::max {*}$xs]
  set eastward [expr {abs($end_x - $max_x) <= abs($end_x - $min_x)}]
  if {[llength $order] % 2 == 0} {
    set eastward [expr {!$eastward}]
  }
  set ordered {}
  foreach entry $order {
    set members [lsort -integer -index 1 [dict get $stripes [lindex $entry 0]]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap flop $members {lindex $flop 0}]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# A synchronizer's first stage must drive nothing but its second stage,
# also in shift mode. Where the second stage is a scan flop it is moved
# right behind the first stage, wherever it stood. Otherwise a first stage
# that would end its chain changes place with its predecessor
proc pair_synchronizers {chains first_stage_pattern} {
  set position {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [lindex $chains $chain] {
      dict set position [$inst getName] $chain
    }
  }
  set block [ord::get_db_block]
  set paired 0
  foreach name [dict keys $position] {
    if {![string match $first_stage_pattern $name]} continue
    set second_name [string map {.stage1 .stage2} $name]
    set first [$block findInst $name]
    set second [$block findInst $second_name]
    if {$second eq "NULL" || ![dict exists $position $second_name]} continue
    set from [dict get $position $second_name]
    set to [dict get $position $name]
    set old [lindex $chains $from]
    lset chains $from [lsearch -all -inline -not -exact $old $second]
    set new [lindex $chains $to]
    set at [lsearch -exact $new $first]
    lset chains $to [linsert $new [expr {$at + 1}] $second]
    dict set position $second_name $to
    incr paired
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] > 1 && [string match $first_stage_pattern [[lindex $members end] getName]]} {
      lset chains $chain [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }
  }
  puts "scan: $paired synchronizers kept in pairs"
  return $chains
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Joins the flops in order from the start net, each QN to the next SI, so
# the chain inverts at every stage. Returns the last flop's QN net
proc link_chain {start_net flops} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

# The output port takes the last flop's net through a buffer of its own,
# and its old driver goes. The last flop's net can also feed logic or
# another port, which must not load the port's driver
proc end_chain_at_port {last_net port buffer_master} {
  set block [ord::get_db_block]
  set out_term [$block findBTerm $port]
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    $out_term disconnect
    drop_unloaded_net $out_net
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buf]
  $buffer setLocation {*}[port_center $port]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  set port_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
}

proc port_center {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Unit: one chain a scan-in port, in vertical bands of equal flop count.
# Each band is split into two halves side by side. The chain leaves the
# port edge near its scan-in port through one half and comes back through
# the other to end near its scan-out port, which the last flop also drives
# in functional mode
proc stitch_unit_chains {scan_in_ports scan_out_ports first_stage_pattern buffer_master stripe_um} {
  set block [ord::get_db_block]
  set bands [split_evenly [placed_scan_flops] [llength $scan_in_ports] 1]
  set chains {}
  foreach band $bands in_port $scan_in_ports out_port $scan_out_ports {
    lassign [port_center $in_port] in_x in_y
    lassign [port_center $out_port] out_x out_y
    lassign [split_evenly $band 2 1] outward inward
    if {$in_x > $out_x} {
      lassign [list $inward $outward] outward inward
    }
    set chain [lreverse [serpentine $outward $in_x $in_y $stripe_um]]
    lappend chains [concat $chain [serpentine $inward $out_x $out_y $stripe_um]]
  }
  set chains [pair_synchronizers $chains $first_stage_pattern]

  set lengths {}
  foreach chain $chains in_port $scan_in_ports out_port $scan_out_ports {
    set last [link_chain [[$block findBTerm $in_port] getNet] $chain]
    end_chain_at_port $last $out_port $buffer_master
    lappend lengths [llength $chain]
  }
  puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
  return $lengths
}

# Top: chain i runs from scan_in[i] through a group of the top's own flops
# into scan_in[0] of unit i, whose four chains the netlist already strings
# in series to scan_out[i]. The flops are split into four vertical bands,
# one for each column of units, and each band into a north half for the
# north unit and a south half for the south unit. Each group ends near the
# scan-in pin of its unit
proc stitch_top_chains {units first_stage_pattern stripe_um} {
  set block [ord::get_db_block]
  set groups {}
  foreach band [split_evenly [placed_scan_flops] 4 1] {
    lassign [split_evenly $band 2 2] south north
    lappend groups $north $south
  }
  # groups in the order north 0, south 0, north 1 ... become units 0, 4, 1 ...
  set chains [lrepeat 8 {}]
  set pins [lrepeat 8 {}]
  foreach column {0 1 2 3} {
    foreach row {0 1} {
      set number [expr {$column + 4 * $row}]
      set unit [$block findInst [dict get $units $number]]
      set pin [$unit findITerm {scan_in[0]}]
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [$unit getLocation] x y
      }
      lset chains $number [serpentine [lindex $groups [expr {2 * $column + $row}]] $x $y $stripe_um]
      lset pins $number $pin
    }
  }
  set chains [pair_synchronizers $chains $first_stage_pattern]

  set lengths {}
  foreach chain $chains pin $pins {
    set start_net [$pin getNet]
    $pin disconnect
    set last [link_chain $start_net $chain]
    $pin connect $last
    lappend lengths [llength $chain]
  }
  puts "scan: 8 chains of [join $lengths {, }] top flops ahead of the units"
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
