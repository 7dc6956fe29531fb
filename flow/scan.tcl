# Scan insertion

# Return the driving iterm of a net, or an empty string
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Return the net at the root of a clock, through buffers and clock gates
proc scan_clock_root {net} {
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

# Return the clock region and gate kind that drive a clock net, through
# buffers and the slot table's entry gates, or an empty list
proc scan_gate_group {net} {
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^u_clock_(\w+)\.u_(\w+)_gate\.u_icg$} [$inst getName] -> region kind]} {
        return [list $region $kind]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
}

# Order flops along a serpentine of horizontal bands over a box (x0 y0 x1 y1
# in database units), sweeping up or down
proc scan_serpentine {flops upward box} {
  lassign $box x0 y0 x1 y1
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr {max($row_height, 2 * sqrt(double($x1 - $x0) * ($y1 - $y0) / max(1, [llength $flops])))}]
  set bands [expr {int(ceil(($y1 - $y0) / $band))}]
  set keyed {}
  foreach flop $flops {
    set flop_box [$flop getBBox]
    set row [expr {int((([$flop_box yMin] + [$flop_box yMax]) / 2 - $y0) / $band)}]
    if {!$upward} {
      set row [expr {$bands - 1 - $row}]
    }
    set x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Return every order of a list
proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set orders {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend orders [concat [list $item] $rest]
    }
  }
  return $orders
}

# Choose an order of the gate kinds in each region of a sequence so that as
# few region changes as can be join different kinds. Each change between
# kinds across regions is a crossing between regions.
proc scan_kind_orders {kind_lists} {
  # Cost and choices so far, keyed by the last kind
  set best [dict create "" [list 0 {}]]
  foreach kinds $kind_lists {
    set next [dict create]
    dict for {last entry} $best {
      lassign $entry cost chosen
      foreach order [scan_permutations $kinds] {
        set total [expr {$cost + ($last ne "" && [lindex $order 0] ne $last)}]
        set end [lindex $order end]
        if {![dict exists $next $end] || $total < [lindex [dict get $next $end] 0]} {
          dict set next $end [list $total [concat $chosen [list $order]]]
        }
      }
    }
    set best $next
  }
  set result ""
  dict for {last entry} $best {
    if {$result eq "" || [lindex $entry 0] < [lindex $result 0]} {
      set result $entry
    }
  }
  puts "scan stitch: [lindex $result 0] region changes between different gate kinds"
  return [lindex $result 1]
}

# Return the bounding box of a list of cells
proc scan_bounding_box {cells} {
  set boxes [lmap cell $cells {$cell getBBox}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Swap flops for scan flops
# dbInst swapMaster refuses masters with more pins, so each flop is destroyed
# and created again under its own name. SI takes the flop's own D net, which
# keeps the design correct until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan swap: no scan_en port"
  }
  set enable [$enable_port getNet]
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match DFF* $name]} continue
    if {![string match DFFHQNx1_* $name]} {
      error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    set scan_name [string map {DFFHQNx1 SDFHx1} $name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan swap: no master $scan_name"
    }

    set inst_name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $inst_name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $enable
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status

    incr count
    set area [expr {$area + [$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]}]
  }
  global_connect
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan swap: %d flip-flops swapped for scan flops, %.1f um2 added" $count [expr {double($area) / $dbu / $dbu}]]
}

# Drive a scan output port from a net
# The RTL ties the port low, through a buffer or not. A buffer is kept and
# moved onto the chain, and a tie that is left without loads is removed.
proc scan_drive_port {bterm net name} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set driver [scan_driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lsearch -all -exact [lmap iterm [$old getITerms] {$iterm getIoType}] INPUT]
        set old_driver [scan_driver $old]
        if {![llength $loads] && $old_driver ne "" && [string match TIE* [[[$old_driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$old_driver getInst]
          odb::dbNet_destroy $old
        }
      }
      return
    }
    $driver disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }

  # Buffer the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set source [[scan_driver $net] getInst]
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus [$source getPlacementStatus]
}

# Return the centre of a port's pin, or an empty list while it is unplaced
proc scan_pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Stitch the scan chains by location
# Each chain ends on the clock of end_port where it has such flops, because
# the scan ports are timed on that clock. A scan_out port that a hardened
# block drives continues the block's chain, and SCAN_LANE_CHAINS names the
# block's chain report.
proc scan_stitch {report end_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the scan flops and the root of each one's clock
  set flops {}
  set clock_of [dict create]
  set count_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set clock [[scan_clock_root [[$inst findITerm CLK] getNet]] getName]
    dict set clock_of $inst $clock
    dict incr count_of $clock
  }
  if {![llength $flops]} {
    error "scan stitch: no scan flops, run scan_swap first"
  }
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] ne [[$flop findITerm D] getNet]} {
      error "scan stitch: [$flop getName] is stitched already"
    }
  }
  set end_clock [[scan_clock_root [[$block findBTerm $end_port] getNet]] getName]
  set lockup_master [$db findMaster [string map {SDFHx1 DLLx1} [[[lindex $flops 0] getMaster] getName]]]

  # Mark every net with the clocks whose flops reach it through logic
  set bit_of [dict create]
  set reach [dict create]
  set queue {}
  foreach flop $flops {
    set clock [dict get $clock_of $flop]
    if {![dict exists $bit_of $clock]} {
      dict set bit_of $clock [expr {1 << [dict size $bit_of]}]
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $reach $net]} {
      dict set reach $net 0
      lappend queue $net
    }
    dict set reach $net [expr {[dict get $reach $net] | [dict get $bit_of $clock]}]
  }
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set net [lindex $queue $position]
    set mask [dict get $reach $net]
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        set old [expr {[dict exists $reach $next] ? [dict get $reach $next] : 0}]
        if {($old | $mask) != $old} {
          dict set reach $next [expr {$old | $mask}]
          lappend queue $next
        }
      }
    }
  }

  # Find the crossing stages: synchronizer first stages, and flops whose data
  # comes from another clock's flops
  # The crossings check fails a first stage that feeds anything but the next
  # stage, so none may end a chain or feed a lockup latch.
  set stages [dict create]
  foreach flop $flops {
    set own [dict get $bit_of [dict get $clock_of $flop]]
    set data [[$flop findITerm D] getNet]
    set mask [expr {[dict exists $reach $data] ? [dict get $reach $data] : 0}]
    if {[string match *stage1* [$flop getName]] || ($mask & ~$own)} {
      dict set stages $flop 1
    }
  }
  puts "scan stitch: [llength $flops] scan flops on [dict size $count_of] clocks, [dict size $stages] crossing stages kept off chain ends"
  dict for {clock count} $count_of {
    puts "scan stitch:   $clock $count"
  }

  # Read the chains of the hardened blocks
  set block_chains [dict create]
  if {[info exists ::env(SCAN_LANE_CHAINS)]} {
    set file [open $::env(SCAN_LANE_CHAINS)]
    foreach line [split [read $file] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      dict set block_chains [dict get $line scan_out] $line
    }
    close $file
  }

  # Find the chains from the scan ports, own chains first
  set own {}
  set continued {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set in [$block findBTerm "scan_in\[$index\]"]
    if {$in eq "NULL"} {
      error "scan stitch: scan_out\[$index\] has no scan_in\[$index\]"
    }
    set driver [scan_driver [$bterm getNet]]
    set chain [dict create index $index in $in out $bterm start [$in getNet] clock "" clock_net "" offset 0 driver ""]
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
      set pin [[$driver getMTerm] getName]
      if {![dict exists $block_chains $pin]} {
        error "scan stitch: no chain report for $pin of [[$driver getInst] getName] (set SCAN_LANE_CHAINS)"
      }
      set entry [dict get $block_chains $pin]
      set clock_net [[[$driver getInst] findITerm [dict get $entry last_clock]] getNet]
      dict set chain offset [dict get $entry length]
      dict set chain driver $driver
      dict set chain clock_net $clock_net
      dict set chain clock [[scan_clock_root $clock_net] getName]
      lappend continued [list $index $chain]
    } else {
      lappend own [list $index $chain]
    }
  }
  # Cut the sequence, which runs west to east, into the west lanes' chains,
  # the own chains and the east lanes' chains, so that each lane's chain
  # continues near its lane
  set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set west {}
  set east {}
  foreach item $continued {
    lassign [[[dict get [lindex $item 1] driver] getInst] getLocation] x y
    lappend [expr {$x < $core_centre ? "west" : "east"}] [list $x [lindex $item 0] [lindex $item 1]]
  }
  set chains {}
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $west]] {
    lappend chains [lindex $item 2]
  }
  foreach item [lsort -integer -index 0 $own] {
    lappend chains [lindex $item 1]
  }
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $east]] {
    lappend chains [lindex $item 2]
  }

  # Balance the chains: fill the shortest up to one common length
  set total [llength $flops]
  set offsets [lmap chain $chains {dict get $chain offset}]
  set low 0
  set high [expr {$total + [tcl::mathfunc::max {*}$offsets]}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    set filled 0
    foreach offset $offsets {
      incr filled [expr {max(0, $middle - $offset)}]
    }
    if {$filled >= $total} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set shares [lmap offset $offsets {expr {max(0, $low - $offset)}}]
  set excess [expr {[tcl::mathop::+ {*}$shares] - $total}]
  for {set position [expr {[llength $shares] - 1}]} {$excess > 0} {incr position -1} {
    if {[lindex $shares $position] > 0} {
      lset shares $position [expr {[lindex $shares $position] - 1}]
      incr excess -1
    }
  }

  # Order the clocks largest first and the end clock last, so that the
  # continued chains, cut last, stay on the clock that the blocks end on,
  # and no chain starts on the few flops of the asynchronous ring clock
  set order {}
  foreach {clock count} [lsort -stride 2 -index 1 -integer -decreasing $count_of] {
    if {$clock ne $end_clock} {
      lappend order $clock
    }
  }
  if {[dict exists $count_of $end_clock]} {
    lappend order $end_clock
  }

  # Order each clock's flops along a serpentine of horizontal bands,
  # sweeping down and up in turn from the first scan input. At the top the
  # flops are ordered by clock region, west to east, and within a region by
  # its gates, each gate's flops in a serpentine of their own. A chain then
  # leaves a region only where the sequence moves on to the next one, on the
  # same kind of gate where both regions have it, because a scan path
  # between regions sees the regions' whole difference in clock arrival.
  set group_of [dict create]
  foreach flop $flops {
    dict set group_of $flop [scan_gate_group [[$flop findITerm CLK] getNet]]
  }
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set first_pin [scan_pin_centre [dict get [lindex $chains 0] in]]
  set upward [expr {![llength $first_pin] || [lindex $first_pin 1] < ([$core yMin] + [$core yMax]) / 2}]
  set kind_order {lane flit dec flit_out dec_out}
  set sequence {}
  foreach clock $order {
    set members [dict create]
    set grouped 0
    foreach flop $flops {
      if {[dict get $clock_of $flop] ne $clock} continue
      set group [dict get $group_of $flop]
      if {[llength $group]} {
        set grouped 1
      } else {
        set group {- -}
      }
      dict lappend members [lindex $group 0] [list [lindex $group 1] $flop]
    }
    if {!$grouped} {
      set clock_flops [lmap item [dict get $members -] {lindex $item 1}]
      lappend sequence {*}[scan_serpentine $clock_flops $upward $core_box]
      set upward [expr {!$upward}]
      continue
    }
    set regions {}
    dict for {region items} $members {
      set sum 0.0
      foreach item $items {
        set box [[lindex $item 1] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      }
      lappend regions [list $region [expr {$sum / [llength $items]}]]
    }
    set region_order [lmap entry [lsort -real -index 1 $regions] {lindex $entry 0}]
    set kind_lists {}
    foreach region $region_order {
      set present [lsort -unique [lmap item [dict get $members $region] {lindex $item 0}]]
      set kinds {}
      foreach kind [concat $kind_order $present] {
        if {$kind in $present && $kind ni $kinds} {
          lappend kinds $kind
        }
      }
      lappend kind_lists $kinds
    }
    foreach region $region_order kinds [scan_kind_orders $kind_lists] {
      set by_kind [dict create]
      foreach item [dict get $members $region] {
        dict lappend by_kind [lindex $item 0] [lindex $item 1]
      }
      foreach kind $kinds {
        set kind_flops [dict get $by_kind $kind]
        lappend sequence {*}[scan_serpentine $kind_flops $upward [scan_bounding_box $kind_flops]]
        set upward [expr {!$upward}]
      }
      puts "scan stitch:   $clock region $region: [join [lmap kind $kinds {format {%s %d} $kind [llength [dict get $by_kind $kind]]}] {, }]"
    }
  }

  # The east lanes' chains take the east end of the sequence, which runs west
  # to east. Run that part from east to west and give its first segments to
  # the lanes farthest east, so that each lane's chain continues at the top
  # flops nearest its lane and runs towards the scan ports on the west edge.
  # A lane's chain end leaves the lane some 430 ps after its clock edge, so a
  # segment that began at the sequence's far end missed setup at 1 GHz.
  set east_count [llength $east]
  if {$east_count} {
    set first_chain [expr {[llength $chains] - $east_count}]
    set first_flop [tcl::mathop::+ 0 {*}[lrange $shares 0 [expr {$first_chain - 1}]]]
    set sequence [concat [lrange $sequence 0 [expr {$first_flop - 1}]] [lreverse [lrange $sequence $first_flop end]]]
    set chains [concat [lrange $chains 0 [expr {$first_chain - 1}]] [lreverse [lrange $chains $first_chain end]]]
    set shares [concat [lrange $shares 0 [expr {$first_chain - 1}]] [lreverse [lrange $shares $first_chain end]]]
  }

  # Give every clock change inside a chain a plain flop before it
  # Where a chain holds only crossing stages of a clock, the last of them
  # trades places with the nearest plain flop of that clock in another chain.
  set cut 0
  foreach share $shares {
    set last [expr {$cut + $share - 1}]
    set run_start $cut
    for {set position $cut} {$position < $last} {incr position} {
      set clock [dict get $clock_of [lindex $sequence $position]]
      if {[dict get $clock_of [lindex $sequence $position+1]] eq $clock} continue
      set plain 0
      for {set member $run_start} {$member <= $position} {incr member} {
        if {![dict exists $stages [lindex $sequence $member]]} {
          set plain 1
        }
      }
      set run_start [expr {$position + 1}]
      if {$plain} continue
      set best -1
      for {set other 0} {$other < [llength $sequence]} {incr other} {
        if {$other >= $cut && $other <= $last} continue
        set candidate [lindex $sequence $other]
        if {[dict get $clock_of $candidate] ne $clock || [dict exists $stages $candidate]} continue
        if {$best < 0 || abs($other - $position) < abs($best - $position)} {
          set best $other
        }
      }
      if {$best < 0} {
        error "scan stitch: no plain flop on $clock to trade into chain ending at $last"
      }
      set flop [lindex $sequence $position]
      lset sequence $position [lindex $sequence $best]
      lset sequence $best $flop
      puts "scan stitch: traded crossing stage [$flop getName] for a plain flop on $clock"
    }
    set cut [expr {$last + 1}]
  }

  # Start every chain that begins at a scan input port on the port's clock
  # The ports are timed on end_clock. Where a chain begins on another clock,
  # the plain end_clock flop of the chain nearest the port moves to its head,
  # from a run that keeps another plain flop.
  set cut 0
  foreach chain $chains share $shares {
    set last [expr {$cut + $share - 1}]
    set head [lindex $sequence $cut]
    if {[dict get $chain driver] ne "" || $share < 3 || [dict get $clock_of $head] eq $end_clock} {
      set cut [expr {$last + 1}]
      continue
    }
    set port [scan_pin_centre [dict get $chain in]]
    set best -1
    set best_distance 0
    for {set position [expr {$cut + 1}]} {$position < $last} {incr position} {
      set flop [lindex $sequence $position]
      if {[dict get $clock_of $flop] ne $end_clock || [dict exists $stages $flop]} continue
      set plain 0
      for {set member [expr {$position - 1}]} {$member >= $cut && [dict get $clock_of [lindex $sequence $member]] eq $end_clock} {incr member -1} {
        if {![dict exists $stages [lindex $sequence $member]]} {
          set plain 1
        }
      }
      for {set member [expr {$position + 1}]} {$member <= $last && [dict get $clock_of [lindex $sequence $member]] eq $end_clock} {incr member} {
        if {![dict exists $stages [lindex $sequence $member]]} {
          set plain 1
        }
      }
      if {!$plain} continue
      set box [$flop getBBox]
      set distance 0
      if {[llength $port]} {
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $port 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $port 1])}]
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      puts "scan stitch: chain [dict get $chain index] holds no plain $end_clock flop and starts on [dict get $clock_of $head]"
      set cut [expr {$last + 1}]
      continue
    }
    set flop [lindex $sequence $best]
    set sequence [linsert [lreplace $sequence $best $best] $cut $flop]
    puts "scan stitch: chain [dict get $chain index] starts on $end_clock at [$flop getName]"
    set cut [expr {$last + 1}]
  }

  # End every chain within reach of its scan_out pin. In func the port is
  # timed at 1 GHz after the whole clock latency, so a chain whose flops all
  # lie far from the port (the east lanes' chains, whose ports are on the
  # west edge) takes as its last flop the nearest plain flop of the port's
  # clock and of its own tail's gate kind from inside another chain. The long
  # hop then lies between two flip-flops, which leaves it the clock latency.
  # Only where the flops have clock regions, and only with SCAN_END_REACH.
  if {[info exists ::env(SCAN_END_REACH)]} {
    set reach [expr {round($::env(SCAN_END_REACH) * [$block getDbUnitsPerMicron])}]
    set moved 0
    for {set k 0} {$k < [llength $chains]} {incr k} {
      set cut [tcl::mathop::+ 0 {*}[lrange $shares 0 [expr {$k - 1}]]]
      set last [expr {$cut + [lindex $shares $k] - 1}]
      set pin [scan_pin_centre [dict get [lindex $chains $k] out]]
      if {$last <= $cut || ![llength $pin]} continue
      set tail [lindex $sequence $last]
      if {![llength [dict get $group_of $tail]]} continue
      set kind [lindex [dict get $group_of $tail] 1]
      set nearest ""
      for {set position $cut} {$position <= $last} {incr position} {
        set flop [lindex $sequence $position]
        if {[dict exists $stages $flop] || [dict get $clock_of $flop] ne $end_clock} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $reach} continue
      # Take the candidate from the inside of another chain
      set best -1
      set best_distance 0
      set other_cut 0
      for {set owner 0} {$owner < [llength $chains]} {incr owner} {
        set other_last [expr {$other_cut + [lindex $shares $owner] - 1}]
        if {$owner != $k} {
          for {set position [expr {$other_cut + 1}]} {$position < $other_last} {incr position} {
            set flop [lindex $sequence $position]
            if {[dict exists $stages $flop] || [dict get $clock_of $flop] ne $end_clock} continue
            if {[lindex [dict get $group_of $flop] 1] ne $kind} continue
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
            if {$best < 0 || $distance < $best_distance} {
              set best $position
              set best_distance $distance
              set best_owner $owner
            }
          }
        }
        set other_cut [expr {$other_last + 1}]
      }
      if {$best < 0} {
        puts "scan stitch: chain [dict get [lindex $chains $k] index] ends far from its port and no $kind flop is free to end it"
        continue
      }
      set flop [lindex $sequence $best]
      set sequence [lreplace $sequence $best $best]
      if {$best < $last} {
        incr last -1
      }
      set sequence [linsert $sequence [expr {$last + 1}] $flop]
      lset shares $k [expr {[lindex $shares $k] + 1}]
      lset shares $best_owner [expr {[lindex $shares $best_owner] - 1}]
      incr moved
      puts "scan stitch: chain [dict get [lindex $chains $k] index] ends on [$flop getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its port"
    }
    puts "scan stitch: $moved chains given an end flop within reach of the port"
  }

  # Scan enable groups, off unless SCAN_ENABLE_GROUP is set
  set group_size 0
  if {[info exists ::env(SCAN_ENABLE_GROUP)]} {
    set group_size $::env(SCAN_ENABLE_GROUP)
  }
  set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set enable_net [[$block findBTerm scan_en] getNet]

  # Cut the sequence into the chains
  set report_file [open $report w]
  puts $report_file "# scan chains of [$block getName]"
  set start 0
  set all_lockups 0
  foreach chain $chains share $shares {
    set index [dict get $chain index]
    set members [lrange $sequence $start [expr {$start + $share - 1}]]
    incr start $share

    # End on the flop nearest the scan_out pin, off crossing stages
    if {[llength $members]} {
      set target [dict get $clock_of [lindex $members end]]
      if {[lsearch -exact [lmap flop $members {dict get $clock_of $flop}] $end_clock] >= 0} {
        set target $end_clock
      }
      # Look first in the run of the last flop's gate at the chain's end, so
      # that the chain stays in its last region
      set pin [scan_pin_centre [dict get $chain out]]
      set tail_group [dict get $group_of [lindex $members end]]
      set tail_start [expr {[llength $members] - 1}]
      while {$tail_start > 0 && [dict get $group_of [lindex $members $tail_start-1]] eq $tail_group} {
        incr tail_start -1
      }
      set found -1
      foreach first [list $tail_start 0] {
        set nearest ""
        for {set position [expr {[llength $members] - 1}]} {$position >= $first} {incr position -1} {
          set flop [lindex $members $position]
          if {[dict exists $stages $flop] || [dict get $clock_of $flop] ne $target} continue
          if {![llength $pin]} {
            set found $position
            break
          }
          lassign [$flop getLocation] x y
          set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set found $position
          }
        }
        if {$found >= 0} break
      }
      if {$found < 0} {
        error "scan stitch: chain $index has no flop on $target to end on"
      }
      set flop [lindex $members $found]
      set members [lreplace $members $found $found]
      lappend members $flop

      # Swap crossing stages ahead of a lockup latch with an earlier flop
      for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set flop [lindex $members $position]
        set clock [dict get $clock_of $flop]
        if {![dict exists $stages $flop] || [dict get $clock_of [lindex $members $position+1]] eq $clock} continue
        set earlier [expr {$position - 1}]
        while {$earlier >= 0 && [dict get $clock_of [lindex $members $earlier]] eq $clock &&
               [dict exists $stages [lindex $members $earlier]]} {
          incr earlier -1
        }
        if {$earlier < 0 || [dict get $clock_of [lindex $members $earlier]] ne $clock} {
          error "scan stitch: chain $index has no flop on $clock to leave $clock on"
        }
        lset members $position [lindex $members $earlier]
        lset members $earlier $flop
      }
    }

    # Retime the scan input ahead of a hardened block
    # In func the port is timed at 1 GHz from its input budget, and a block's
    # scan input adds the block's own setup. A port wired straight across the
    # core into an east lane's chain missed setup, so the plain end_clock
    # flop of the chain nearest the port takes the port and drives the block.
    # Chain 0, whose own flops are the ring registers, has none to spare; its
    # lane stands at the west edge beside the port.
    set driver [dict get $chain driver]
    set entry ""
    if {$driver ne "" && [llength $members] > 1} {
      set port_net [dict get $chain start]
      set block_input ""
      foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set block_input $iterm
        }
      }
      if {$block_input eq ""} {
        error "scan stitch: scan_in\[$index\] reaches no hardened block"
      }
      set port [scan_pin_centre [dict get $chain in]]
      set best -1
      set best_distance 0
      for {set position 0} {$position < [llength $members] - 1} {incr position} {
        set flop [lindex $members $position]
        if {[dict exists $stages $flop] || [dict get $clock_of $flop] ne $end_clock} continue
        if {[dict get $clock_of [lindex $members $position+1]] ne $end_clock} continue
        set plain 0
        for {set member [expr {$position - 1}]} {$member >= 0 && [dict get $clock_of [lindex $members $member]] eq $end_clock} {incr member -1} {
          if {![dict exists $stages [lindex $members $member]]} {
            set plain 1
          }
        }
        for {set member [expr {$position + 1}]} {$member < [llength $members] && [dict get $clock_of [lindex $members $member]] eq $end_clock} {incr member} {
          if {![dict exists $stages [lindex $members $member]]} {
            set plain 1
          }
        }
        if {!$plain} continue
        set box [$flop getBBox]
        set distance 0
        if {[llength $port]} {
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $port 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $port 1])}]
        }
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      if {$best < 0} {
        puts "scan stitch: chain $index has no plain $end_clock flop to spare, and its port drives [[$block_input getInst] getName] directly"
      } else {
        set entry [lindex $members $best]
        set members [lreplace $members $best $best]
        [$entry findITerm SI] disconnect
        [$entry findITerm SI] connect $port_net
        set output [$entry findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_[$entry getName]_qn"]
        }
        $block_input disconnect
        $block_input connect [$output getNet]
        puts "scan stitch: chain $index enters [[$block_input getInst] getName] from [$entry getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its port"
      }
    }

    # Continue a hardened block's chain on a net of its own
    set previous_net [dict get $chain start]
    set previous_clock [dict get $chain clock]
    set previous_clock_net [dict get $chain clock_net]
    set previous_inst ""
    set driver [dict get $chain driver]
    if {$driver ne "" && [llength $members]} {
      set previous_inst [$driver getInst]
      set previous_net [odb::dbNet_create $block "scan_[[$driver getInst] getName]_out$index"]
      $driver disconnect
      $driver connect $previous_net
    }

    # Connect scan inputs, with a lockup latch at each change of clock
    # The latch takes the clock of the flop before it and opens while that
    # clock is low, so the next flop still captures the old bit.
    set changes 0
    set region_changes 0
    set previous_group none
    foreach flop $members {
      set clock [dict get $clock_of $flop]
      set group [dict get $group_of $flop]
      if {$previous_group ne "none" && [lindex $group 0] ne [lindex $previous_group 0]} {
        incr region_changes
      }
      set previous_group $group
      set clock_net [[$flop findITerm CLK] getNet]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr changes
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$changes"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${index}_${changes}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock_net
        [$latch findITerm Q] connect $latch_net
        set place_at [expr {$previous_inst eq "" || [[$previous_inst getMaster] isBlock] ? $flop : $previous_inst}]
        $latch setLocation {*}[$place_at getLocation]
        $latch setPlacementStatus [expr {[$flop isPlaced] ? "PLACED" : "NONE"}]
        set previous_net $latch_net
      }
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous_net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      }
      set previous_net [$output getNet]
      set previous_clock $clock
      set previous_clock_net $clock_net
      set previous_inst $flop
    }
    incr all_lockups $changes

    # Drive the scan enable of each run of group_size chain neighbours from a
    # buffer of its own, since repair stalls on a net of thousands of loads
    if {$group_size > 0} {
      for {set first_member 0} {$first_member < [llength $members]} {incr first_member $group_size} {
        set group [lrange $members $first_member [expr {$first_member + $group_size - 1}]]
        set name "scan_enable_${index}_[expr {$first_member / $group_size}]"
        set buffer [odb::dbInst_create $block $enable_master $name]
        set group_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $group_net
        foreach flop $group {
          set enable [$flop findITerm SE]
          $enable disconnect
          $enable connect $group_net
        }
        $buffer setLocation {*}[[lindex $group [expr {[llength $group] / 2}]] getLocation]
        $buffer setPlacementStatus PLACED
      }
    }

    # Drive the scan output
    if {[llength $members]} {
      scan_drive_port [dict get $chain out] $previous_net "scan_out_buffer_$index"
    }

    set own_count [expr {[llength $members] + ($entry ne "" ? 1 : 0)}]
    set length [expr {[dict get $chain offset] + $own_count}]
    if {[llength $members]} {
      set first [[lindex $members 0] getName]
      set last [[lindex $members end] getName]
      set last_clock [dict get $clock_of [lindex $members end]]
    } else {
      set first -
      set last -
      set last_clock [dict get $chain clock]
    }
    puts "scan chain $index: $length flip-flops ($own_count at this level), $changes clock changes, $changes lockups, $region_changes region changes, first $first, last $last on $last_clock"
    puts $report_file [list chain $index scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" length $length \
                         flops $own_count changes $changes lockups $changes first $first last $last last_clock $last_clock]
  }
  close $report_file
  puts "scan stitch: [llength $chains] chains, $all_lockups lockup latches, report in $report"
}
