# clk_lane trunk and region balance
# The region procedures, and the timing repair without gate cloning
source flow/clock_regions.tcl

# Clock gates of each region, as a dict of region name to gate instances.
# A region is one frx_clock_region instance or the clock entry; its gates are
# the ICGs named u_clock_<region>.*gate*.
proc region_gates {} {
  set regions [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {^u_clock_([a-z_0-9]+)\.u_[a-z_]*gate\.} [$inst getName] -> region]} continue
    dict lappend regions $region $inst
  }
  return $regions
}

# Centre of a list of instances, in DBU
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Make a buffer at x, y (DBU) driving a new net, its input on the net given
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Carry a trunk net from x0, y0 to x1, y1 (DBU), up first and then across
# unless across is asked for first, with a repeater every pitch (um) of the
# way; returns the last net
proc repeat_wire {name input x0 y0 x1 y1 pitch {first up}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int($length / ($pitch * $dbu))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set travel [expr {$index * $length / ($count + 1)}]
    if {$first eq "across" && $travel <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travel}]
      set y $y0
    } elseif {$first eq "across"} {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travel - abs($x1 - $x0))}]
    } elseif {$travel <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $travel}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($travel - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer ${name}_repeater$index BUFx12_ASAP7_75t_L $net [expr {round($x)}] [expr {round($y)}]]
  }
  return $net
}

# Sinks that a clock net reaches through buffers, inverters and clock gates:
# register and macro clock pins
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Clock tree latency (ps) inside the lane behind each of its clock pins, from
# the lane's Liberty view, the mean of the rising min and max tree paths
proc lane_pin_latency {lib_file} {
  set latency [dict create]
  set pin ""
  set type ""
  set values {}
  set in [open $lib_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([a-z_]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      set type $kind
    } elseif {$type ne "" && [regexp {cell_rise.*} $line]} {
      gets $in line
      regexp {"([0-9.]+)"} $line -> value
      dict lappend latency $pin $value
      set type ""
    }
  }
  close $in
  set result [dict create]
  dict for {pin list} $latency {
    if {[llength $list] != 2} {
      error "clock trunk: lane pin $pin has [llength $list] tree path values"
    }
    dict set result $pin [expr {([lindex $list 0] + [lindex $list 1]) / 2.0}]
  }
  return $result
}

# Time the clocks again after the tree has changed. The divided clocks'
# source latency up to their gates is found only when the generated clocks
# are updated, and without it the balance read the clk_flit and clk_dec
# trees about 140 ps early.
proc update_clock_arrivals {} {
  estimate_parasitics -placement
  sta::update_generated_clks
  sta::arrivals_invalid
}

# Input and output pin of a balance point, a region gate or a zone buffer
proc point_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return {CLK GCLK}
  }
  return {A Y}
}

# Earliest and latest clock arrival (ps) at the sinks behind one gate or
# zone buffer, with the lane's own tree added at a lane's clock pin
proc gate_arrivals {gate lane_latency} {
  set earliest ""
  set latest ""
  set output [lindex [point_pins $gate] 1]
  foreach iterm [clock_sinks [[$gate findITerm $output] getNet]] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock trunk: no clock arrival at [$inst getName]/$pin_name"
    }
    if {[[$inst getMaster] getName] eq "frx_lane"} {
      set arrival [expr {$arrival + [dict get $lane_latency $pin_name]}]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}

# Delay the top's own registers at each lane site to the lane's registers
# behind the same gate, one buffer a round, since the lane's tree adds its
# latency behind the pin
proc balance_lane_sites {regions lane_latency master step rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    update_clock_arrivals
    set padded 0
    dict for {region gates} $regions {
      if {![string match lane* $region]} continue
      foreach gate $gates {
        set lane_arrival ""
        set registers {}
        set register_arrival ""
        foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
          set inst [$iterm getInst]
          set pin_name [[$iterm getMTerm] getName]
          set pin [get_pins "[$inst getName]/$pin_name"]
          set arrival [get_property $pin arrival_max_rise]
          if {[[$inst getMaster] getName] eq "frx_lane"} {
            set lane_arrival [expr {$arrival + [dict get $lane_latency $pin_name]}]
          } else {
            lappend registers $pin
            if {$register_arrival eq "" || $arrival > $register_arrival} {
              set register_arrival $arrival
            }
          }
        }
        if {$lane_arrival eq "" || ![llength $registers]} continue
        if {$lane_arrival - $register_arrival < $step} continue
        # Pad the registers of each leaf net on its own
        set leaves [dict create]
        foreach pin $registers {
          dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
          lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
          set name "clock_pad_[incr ::clock_pad_count]"
          insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins $pins \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
        }
        incr padded
      }
    }
    puts "clock trunk: lane site round $round, $padded register groups padded"
    if {!$padded} break
  }
}

# Build the trunk: one strong buffer at the clk_lane port, one per side of
# the die (west lanes, centre column, east lanes and the ack/NAK strip) and
# one branch buffer at each region's gates, which stand together there, with
# repeaters every 80 um between them
proc build_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_port [$block findBTerm clk_lane]
  set root [$clock_port getNet]
  set regions [region_gates]
  if {[dict size $regions] < 2} {
    error "clock trunk: found [dict size $regions] clock regions"
  }

  # Size the gates: every region gate ICGx4, so that both gates at a lane
  # site stay one cell, and the slot table's entry gates ICGx3, because an
  # ICGx1 entry stage took 135 ps at SS into its 55 registers
  set region_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set entry_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  set gate_count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_clock_} [$inst getName]]} {
      $inst swapMaster $region_master
    } else {
      $inst swapMaster $entry_master
    }
    incr gate_count
  }
  puts "clock trunk: $gate_count clock gates sized"

  # Gather each region's gates at their centre
  set points [dict create]
  dict for {region gates} $regions {
    lassign [centre_of $gates] x y
    set index 0
    foreach gate $gates {
      $gate setLocation [expr {$x + $index * round(1.5 * $dbu)}] $y
      $gate setPlacementStatus PLACED
      incr index
    }
    dict set points $region [list $x $y]
  }

  # Drive the trunk from the port
  set pin_box [$clock_port getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}]
  set root_loads [$root getITerms]
  set trunk [trunk_buffer clock_trunk_root BUFx16f_ASAP7_75t_L $root $port_x $port_y]
  foreach iterm $root_loads {
    $iterm disconnect
  }

  # Split the regions by side: west of the centre column, east of it, or in it
  set centre_west 0
  set centre_east [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frx_lane"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set centre_west [expr {max($centre_west, [$box xMax])}]
    } else {
      set centre_east [expr {min($centre_east, [$box xMin])}]
    }
  }
  set sides [dict create]
  dict for {region point} $points {
    lassign $point x y
    if {$x < $centre_west} {
      dict lappend sides west $region
    } elseif {$x > $centre_east} {
      dict lappend sides east $region
    } else {
      dict lappend sides centre $region
    }
  }

  # Put each side's buffer at the mean of its regions, and a branch buffer at
  # each region's gates
  dict for {side members} $sides {
    set x 0
    set y 0
    foreach region $members {
      lassign [dict get $points $region] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set feed [repeat_wire clock_trunk_$side $trunk $port_x $port_y $x $y 80.0]
    set side_net [trunk_buffer clock_trunk_$side BUFx16f_ASAP7_75t_L $feed $x $y]
    foreach region $members {
      lassign [dict get $points $region] px py
      set feed [repeat_wire clock_branch_$region $side_net $x $y $px $py 80.0]
      set branch [trunk_buffer clock_branch_$region BUFx12_ASAP7_75t_L $feed $px [expr {$py - round(0.27 * $dbu)}]]
      foreach gate [dict get $regions $region] {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $branch
      }
      puts "clock trunk: $side branch to $region, [llength [dict get $regions $region]] gates at [format %.1f [expr {$px / double($dbu)}]] [format %.1f [expr {$py / double($dbu)}]] um"
    }
  }

  # Nothing but the trunk may hang on the port
  if {[llength [$root getITerms]] != 1} {
    error "clock trunk: clk_lane port still drives [llength [$root getITerms]] pins"
  }
  return $regions
}

# Pad each gate's input until the middle of its sinks' arrivals is within
# the step of the latest such middle of any gate, so that every region's
# trees meet one insertion target. The middle serves the slot table, whose
# entry registers sit one entry gate below the region's other clk_dec
# registers: with the middle at the target, the clock's skew takes half of
# the entry stage on either side. Each round puts one delay buffer ahead of
# every gate that is early by one step.
proc balance_gates {regions lane_latency master step rounds} {
  set target ""
  detailed_placement
  for {set round 0} {$round < $rounds} {incr round} {
    update_clock_arrivals
    set latencies [dict create]
    set latest 0.0
    dict for {region gates} $regions {
      foreach gate $gates {
        lassign [gate_arrivals $gate $lane_latency] first last
        if {$first eq ""} continue
        set latency [expr {($first + $last) / 2.0}]
        dict set latencies $gate $latency
        # The target is the latest middle of the region gates and the
        # zones alike. Left to the region gates, on a trial of this pass
        # with lane 0's gates back at their site, the target fell to
        # 494.9 ps at SS, the far zones of the assembly's clk_flit gate,
        # which lie up to 270 um from it, could not come down to it, and
        # that gate's sinks spread over 82.5 ps (30.7 on the ninth pass).
        set latest [expr {max($latest, $latency)}]
      }
    }
    # Hold the target at the first round's latest middle: a pad that
    # overshoots would otherwise raise it round by round (from 518 to 656 ps
    # in 30 rounds, when the target followed the latest gate)
    if {$target eq ""} {
      set target $latest
    }
    set padded 0
    dict for {gate latency} $latencies {
      if {$target - $latency < $step} continue
      set input [lindex [point_pins $gate] 0]
      set pin [get_pins "[$gate getName]/$input"]
      set net [get_nets -of_objects $pin]
      lassign [[$gate findITerm $input] getAvgXY] found x y
      set name "clock_pad_[incr ::clock_pad_count]"
      insert_buffer -buffer_cell $master -net $net -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
      incr padded
    }
    puts "clock trunk: balance round $round, target [format %.1f $target] ps, latest [format %.1f $latest] ps, $padded gates padded"
    if {!$padded} break

    # Legalize the new pads before the next round measures them. A chain of
    # pads inserted at one point reads about 19 ps a pad, and about 24 ps once
    # the legalizer has spread it, which on the eighth pass put the
    # assembly's clk_dec gate, behind 9 pads, 40 ps late at the clock tree
    # stage's end.
    detailed_placement
  }
  update_clock_arrivals
  dict for {region gates} $regions {
    foreach gate $gates {
      lassign [gate_arrivals $gate $lane_latency] earliest latest
      if {$earliest eq ""} continue
      puts "clock trunk: [$gate getName] sinks [format %.1f $earliest] to [format %.1f $latest] ps"
    }
  }
}

# Give each clock sink that lies far from the tree builder's buffer that
# drives it a buffer beside it. On the seventh pass the builder left a few
# registers and gates 60 to 135 um from their buffers
# (u_hold_buffer.capture_data[146] at 121 um, 138.5 ps of clock slew at TT
# against 60 ps). The trunk and branches built by script are left alone.
proc buffer_far_sinks {master reach} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [signal_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
      set name "clock_far_sink_$count"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set sink_net [odb::dbNet_create $block ${name}_net]
      $sink_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $sink_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $sink_net
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "cts: $count clock sinks over $reach um from their driver given a $master"
}

# Move each leaf buffer of the tree builder that stands more than reach um
# from the middle of its sinks to that middle; the next legalization puts it
# on the nearest free site. The builder puts a leaf buffer at a branch point
# of its tree, which can lie on the other side of an SRAM stack from the
# sinks: on the tenth pass a leaf of the flit output's clk_flit zone 4 stood
# at x = 126.7 um, west of the west stack, with its 14 sinks at 148 to 150 um
# in the channel east of it, and its sinks read up to 159 ps of clock slew
# at TT on the routed top against 60 ps. Moved, the long wire is the leaf
# buffer's input, a single pin. Nets that reach a lane are left alone.
proc centre_leaf_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [signal_driver $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {!$leaf || ![llength $sinks]} continue
    lassign [centre_of_iterms $sinks] x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $limit} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$buffer getName] moved [format %.1f [expr {$distance / double($dbu)}]] um to the middle of its [llength $sinks] sinks"
    incr moved
  }
  puts "cts: $moved leaf buffers over $reach um from the middle of their sinks moved there"
  detailed_placement
}

# Split the sinks of each gate that spread across more than span um into
# zones on a grid of pitch um. Each zone is driven by a buffer at its centre,
# fed from the gate by repeaters across and then up or down, gets a tree of
# its own and is balanced as a gate is. On the eighth pass the assembly's
# clk_flit gate drove 2,051 registers from x 7 to 425 um (boundary registers
# in the south strips, the SRAM channels and over the lanes), the tree
# builder made one tree of 7 levels over them, and its far leaves, each
# behind a buffer of its own, came out up to 115 ps later than its near ones
# at SS. Returns each zoned gate with its zone buffers.
proc zone_wide_gates {regions span pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [expr {$pitch * $dbu}]
  set zones [dict create]
  dict for {region gates} $regions {
    if {[string match lane* $region]} continue
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 2} continue

      # Measure the spread of the sinks
      set x0 1e12
      set y0 1e12
      set x1 -1e12
      set y1 -1e12
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
      if {$x1 - $x0 <= $span * $dbu} continue

      # Group the sinks by grid cell
      set groups [dict create]
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups "[expr {int($x / $cell)}] [expr {int($y / $cell)}]" $iterm
      }

      # Join each group of fewer than 8 sinks to the nearest larger group
      # within a pitch, and leave a group further out a zone of its own. A
      # register at 399, 88 um joined to the east strip's zone got a buffer of
      # its own and came out 42 ps after the next latest sink at SS.
      set centres [dict create]
      dict for {key iterms} $groups {
        dict set centres $key [centre_of_iterms $iterms]
      }
      dict for {key iterms} $groups {
        if {[llength $iterms] >= 8} continue
        lassign [dict get $centres $key] x y
        set nearest ""
        set distance 1e12
        dict for {other others} $groups {
          if {$other eq $key || [llength $others] < 8} continue
          lassign [dict get $centres $other] ox oy
          if {abs($ox - $x) + abs($oy - $y) < $distance} {
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            set nearest $other
          }
        }
        if {$nearest eq "" || $distance > $cell} continue
        dict lappend groups $nearest {*}$iterms
        dict unset groups $key
      }

      # Put the gate at the middle of its sinks, where the tree builder puts a
      # gate whose net it is given
      set gate_x [expr {round(($x0 + $x1) / 2.0)}]
      set gate_y [expr {round(($y0 + $y1) / 2.0)}]
      $gate setLocation $gate_x $gate_y
      $gate setPlacementStatus PLACED

      # Drive each zone from a buffer at its centre, fed by a head buffer at
      # the gate and repeaters every 120 um. One root buffer drives the heads,
      # since the gate alone took 84 ps into 22 of them at SS.
      set prefix "clock_zone_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
      set root [trunk_buffer ${prefix}_root BUFx16f_ASAP7_75t_L $net $gate_x $gate_y]
      set index 0
      dict for {key iterms} $groups {
        lassign [centre_of_iterms $iterms] x y
        set head [trunk_buffer ${prefix}_${index}_head BUFx12_ASAP7_75t_L $root $gate_x $gate_y]
        set feed [repeat_wire ${prefix}_$index $head $gate_x $gate_y $x $y 120.0 across]
        set zone_net [trunk_buffer ${prefix}_$index BUFx16f_ASAP7_75t_L $feed $x $y]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $zone_net
        }
        dict lappend zones $gate [$block findInst ${prefix}_$index]
        incr index
      }
      puts "clock zones: [$gate getName], [llength $loads] sinks over [format %.0f [expr {($x1 - $x0) / double($dbu)}]] x [format %.0f [expr {($y1 - $y0) / double($dbu)}]] um in $index zones"
    }
  }
  return $zones
}

# Centre of a list of pins, in DBU
proc centre_of_iterms {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Crossings into clock gates
# A clock gate takes its enable at its CLK pin, a tree's depth ahead of the
# registers behind it, so a register of another related clock that drives
# the enable from a leaf of its own tree launches late against it. On the
# ninth pass the slot table's arrive_first and arrive_second (clk_flit)
# reached the entry gates (clk_dec) 115.0 ps after their CLK pins at SS on
# sign-off's parasitics, against 80 ps for a crossing. The tenth pass tapped
# those launch registers up their tree and padded the gates' CLK pins, and
# its entry registers then came out 98.0 ps after the launch at SS. Since
# the eleventh pass the slot table registers each arrival in clk_dec before
# it reaches an entry gate, so no gate's enable crosses from another clock;
# the clock stage reports the largest such launch as a check.
proc db_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each crossing into a gate's enable that launches more than limit ps after
# the gate's CLK pin: {launch pin, gate, difference}
proc gate_launch_pairs {limit} {
  set block [ord::get_db_block]
  set related {clk_lane clk_flit clk_dec}
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    if {[$enable getNet] eq "NULL"} continue
    set clock_pin [db_sta_pin [$inst findITerm CLK]]
    set capture [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $capture]} continue
    set capture_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    foreach start [get_fanin -to [db_sta_pin $enable] -startpoints_only -flat -trace_arcs enabled] {
      if {[get_property $start is_port]} continue
      set launch_clocks [lmap clock [get_property $start clocks] {get_name $clock}]
      set launch_clock [lindex $launch_clocks 0]
      if {$launch_clock ni $related || $launch_clock in $capture_clocks} continue
      set launch [get_property $start arrival_max_rise]
      if {![string is double -strict $launch]} continue
      set difference [expr {$launch - $capture}]
      if {$difference <= $limit} continue
      lappend pairs [list [get_full_name $start] $inst $difference]
    }
  }
  return $pairs
}

proc largest_gate_launch {} {
  set largest 0.0
  foreach pair [gate_launch_pairs 0.0] {
    set largest [expr {max($largest, [lindex $pair 2])}]
  }
  return $largest
}

# Clock each scan lockup latch that a lane's chain feeds from the nearest of
# the top's own clk_lane gates
# The scan stitch clocks a lockup latch from the clock net of the chain
# member before it, and after a lane's chain that is the net of the lane's
# clk_lane gate. The tree builder puts a gate whose net it is given at the
# middle of its sinks: on the ninth pass the two latches after lane 0's
# chains, at 172 and 237 um, pulled that gate from the lane's site at 31.5,
# 83.4 um to 123.4, 118.5 um. Lane 0's clk_lane pin then came out 69 ps
# after the top's mean clk_lane arrival at FF, behind a 100 um wire, and
# flat timing read -34.3 ps of shift-mode hold from scan_en into that lane.
# Any clk_lane gate serves a latch: every gate passes clk_lane while the
# chains shift, and the latch is on no functional path.
proc reclock_lane_lockups {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_clock_([a-z_0-9]+)\.u_lane_gate\.} [$inst getName] -> region]} continue
    if {[string match lane* $region]} continue
    lappend top_gates $inst
  }
  if {![llength $top_gates]} {
    error "clock trunk: no clk_lane gate of the top's own regions"
  }
  set moved 0
  foreach latch [$block getInsts] {
    if {![string match DLL* [[$latch getMaster] getName]]} continue
    set clock [$latch findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set lane_site 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] eq "frx_lane"} {
        set lane_site 1
      }
    }
    if {!$lane_site || $driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue
    lassign [$clock getAvgXY] found x y
    lassign [[$driver findITerm GCLK] getAvgXY] found gx gy
    if {abs($x - $gx) + abs($y - $gy) <= $reach * $dbu} continue
    set nearest ""
    set distance 1e12
    foreach gate $top_gates {
      lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
      if {abs($x - $gx) + abs($y - $gy) < $distance} {
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        set nearest $gate
      }
    }
    $clock disconnect
    $clock connect [[$nearest findITerm GCLK] getNet]
    puts "clock trunk: [$latch getName] clocked from [$nearest getName], [format %.1f [expr {$distance / double($dbu)}]] um away, in place of [$driver getName]"
    incr moved
  }
  puts "clock trunk: $moved lockup latches moved off the lanes' clk_lane gates"
}

# Build the top's clock: the trunk, a tree behind every clock gate (the slot
# table's entry gates too) and the balance of the gates at the slow corner,
# with the lanes' own trees counted. Listed nets alone get a tree, so the
# trunk keeps its buffers. The tree builder finds no net whose name holds
# escaped brackets, so each gate's net takes a plain name after its gate.
proc build_top_clock {buffers} {
  set block [ord::get_db_block]
  reclock_lane_lockups 20.0
  set regions [build_trunk]
  set zones [zone_wide_gates $regions 200.0 50.0]

  set gate_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set name "gated_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    $net rename $name
    if {[dict exists $zones $inst]} {
      foreach buffer [dict get $zones $inst] {
        lappend gate_nets [[[$buffer findITerm Y] getNet] getName]
      }
    } else {
      lappend gate_nets $name
    }
  }
  # Give clk_ring, which no gate drives, a tree of its own: left out of the
  # list, its registers lay 71 to 656 ps behind the port at SS
  set ring_net [[$block findBTerm clk_ring] getNet]
  lappend gate_nets [$ring_net getName]
  puts "cts: local trees behind [expr {[llength $gate_nets] - 1}] clock gates and on clk_ring"
  clock_tree_synthesis -buf_list $buffers -clk_nets $gate_nets {*}$::env(CTS_TREE_ARGS)
  write_db $::env(OUT)/cts_raw.odb
  centre_leaf_buffers 12.0
  buffer_far_sinks BUFx4_ASAP7_75t_L $::env(CLOCK_SINK_REACH)

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set lane_latency [lane_pin_latency $::env(LANE_VIEWS)/frx_lane_SS.lib]
  balance_lane_sites $regions $lane_latency BUFx2_ASAP7_75t_L 16 20

  # Balance each zone buffer in place of its gate
  set points [dict create]
  dict for {region gates} $regions {
    foreach gate $gates {
      if {[dict exists $zones $gate]} {
        dict lappend points $region {*}[dict get $zones $gate]
      } else {
        dict lappend points $region $gate
      }
    }
  }
  balance_gates $points $lane_latency BUFx2_ASAP7_75t_L 16 30
  update_clock_arrivals
  puts "clock trunk: largest launch of another clock after a gate's CLK pin [format %.1f [largest_gate_launch]] ps"
  return $regions
}
