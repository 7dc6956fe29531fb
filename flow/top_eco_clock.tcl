# Top ECO: clock changes of a :clock round (sourced by flow/top_eco.tcl)

# Useful skew for the last setup misses
# The routed top's ECO cannot resize or rebuffer (GRT-0703), so a register
# whose setup slack at SS is under limit ps gets its clock later by BUFx2
# pads at its CLK pin, as many as cover the shortfall at about delay ps a
# pad, where the paths that it launches keep limit ps of setup after the
# delay and its own hold at this corner keeps twice the delay and 10 ps
# more; the rounds at FF repair hold behind it. Where the launch or hold
# slack allows fewer pads than the limit asks, the register gets as many as
# they allow, if those meet setup: on the fifteenth pass's routed top, lane
# 1's start copy read -9.6 ps at SS with a hold slack of 65.2 ps, which
# allows one pad and not the two that 10 ps of slack would take. On the
# tenth pass's routed top, lane 0's start_copy, at the lane's site, read
# -3.2 ps at SS on a 200 um path from the deskew timeout's crossing in the
# centre, once lane 0's clk_lane gate was back at its site. Slacks are read
# before the netlist changes, and the pads are put in after the other clock
# changes.
proc setup_skew_plan {limit delay} {
  set plan {}
  # Each query frees the paths of the one before, so the endpoints are read
  # out first
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      puts "eco: setup at [get_full_name $pin] [format %.1f $slack] ps, not a flip-flop, left"
      continue
    }
    set pads [expr {int(ceil(($limit - $slack) / $delay))}]
    set clock_pin [get_pins "$name/CLK"]
    set out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    set launch [expr {[llength $out] ? [get_property [lindex $out 0] slack] : 1e6}]
    set hold 1e6
    foreach input [get_pins -quiet "$name/D $name/SI $name/SE"] {
      foreach held [find_timing_paths -path_delay min -to $input -group_path_count 1] {
        set hold [expr {min($hold, [get_property $held slack])}]
      }
    }
    # Fewer pads, down to the count that still meets setup, where the
    # launch or hold slack does not allow the whole limit
    set least [expr {$slack < 0 ? int(ceil(-$slack / $delay)) : 1}]
    while {$pads > $least && ($launch - $pads * $delay < $limit || $hold < $pads * 2.0 * $delay + 10.0)} {
      incr pads -1
    }
    if {$launch - $pads * $delay < $limit || $hold < $pads * 2.0 * $delay + 10.0} {
      puts "eco: setup at [get_full_name $pin] [format %.1f $slack] ps left, since its launch slack is [format %.1f $launch] ps and its hold [format %.1f $hold] ps"
      continue
    }
    puts "eco: setup at [get_full_name $pin] [format %.1f $slack] ps: $pads clock pads (launch slack [format %.1f $launch] ps, hold [format %.1f $hold] ps)"
    lappend plan [list $name $pads]
  }
  return $plan
}

proc apply_setup_skews {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $plan {
    lassign $entry name pads
    set inst [$block findInst $name]
    set pin [get_pins "$name/CLK"]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    for {set index 0} {$index < $pads} {incr index} {
      set pad "clock_skew_pad_[incr ::clock_skew_count]"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $pad -net_name ${pad}_net
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr count
    }
  }
  puts "eco: $count clock pads for setup at [llength $plan] registers"
  incr ::clock_changes $count
}

# Take delay pads out ahead of the region gates whose trees came out late
# The clock stage pads each region gate to a common middle latency on
# placement estimates (flow/clock_trunk.tcl). Routed, the east of the die
# came out late: on the eighth pass at SS the east SRAM stack's clk_lane
# gate drove its SRAMs at 615 to 623 ps against 559 to 579 at the clock
# stage (clk_lane insertion 623.4 ps against 600), and its clk_dec gate its
# registers at 644 ps against 570 (clk_dec skew 101.8 ps), behind 11 and
# more BUFx2 pads. Each gate of the top's own regions (not the lanes')
# loses pads, nearest the gate first, while the middle of its sinks' arrivals
# stays at or above the median middle of those gates and its earliest sink
# no earlier than the earliest of its clock's gates, and only while every
# endpoint behind the gate keeps the delay taken out and ECO_PAD_SETUP ps
# more of setup slack. The lanes' gates are left, since their sinks are
# inside the lane.
# The clock stage's helpers clock_sinks and lane_pin_latency, defined from
# flow/clock_trunk.tcl alone: that file, sourced whole, also wraps the
# resizer's repair_timing for the clock stage
proc source_procs {file names} {
  set in [open $file]
  set text [read $in]
  close $in
  foreach name $names {
    set start [string first "\nproc $name \{" $text]
    set end [string first "\n\}\n" $text $start]
    if {$start < 0 || $end < 0} {
      error "eco: no procedure $name in $file"
    }
    uplevel #0 [string range $text $start [expr {$end + 2}]]
  }
}
source_procs flow/clock_trunk.tcl {clock_sinks lane_pin_latency}

proc gate_sink_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "frx_lane"} {
        return {}
      } elseif {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc db_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Pad the clock gates outside the region list up to the regions' median
# A gate that is not one of the top's region gates (on the eighth pass a
# copy of lane 0's clk_lane gate, clone_1_u_clock_lane0.u_lane_gate.u_icg,
# placed beside the scan lockup latches that it alone drives) is balanced
# by no stage. Its two latches were clocked at 335.6 ps at SS against 520
# to 620 ps for the rest of clk_lane, and set clk_lane's skew (247.6 ps).
# Such a gate, when its clock comes from no other gate, gets BUFx2 pads
# ahead of it, as many as bring the middle of its sinks nearest the median.
proc pad_early_gates {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master BUFx2_ASAP7_75t_L
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_clock_[a-z_0-9]+\.u_[a-z_]*gate\.} [$inst getName]]} continue
    # Behind another gate (the slot table's entry gates): left to its tree
    set behind 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set behind 1
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$behind} continue
    set sinks [gate_sink_pins $inst]
    if {![llength $sinks]} continue
    set first ""
    set last ""
    foreach iterm $sinks {
      set arrival [get_property [db_sta_pin $iterm] arrival_max_rise]
      if {$first eq "" || $arrival < $first} { set first $arrival }
      if {$last eq "" || $arrival > $last} { set last $arrival }
    }
    set middle [expr {($first + $last) / 2.0}]
    set pads [expr {int(round(($target - $middle) / $::env(ECO_PAD_DELAY)))}]
    if {$pads <= 0} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set pin [get_pins "[$inst getName]/CLK"]
    for {set index 0} {$index < $pads} {incr index} {
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_eco_pad -net_name clock_eco_pad_net
      [[$inst findITerm CLK] getNet] setSigType CLOCK
    }
    puts "eco: [$inst getName], [llength $sinks] sinks at [format %.1f $first] to [format %.1f $last] ps, $pads pads of about $::env(ECO_PAD_DELAY) ps ahead of it"
    incr count $pads
  }
  incr ::clock_changes $count
}

proc remove_region_pads {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {^u_clock_([a-z_0-9]+)\.u_([a-z_]*gate)\.} [$inst getName] -> region kind]} continue
    if {[string match lane* $region]} continue
    set sinks [gate_sink_pins $inst]
    if {![llength $sinks]} continue
    set first ""
    set last ""
    set worst ""
    foreach iterm $sinks {
      set pin [db_sta_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "eco: no clock arrival at [get_full_name $pin]"
      }
      if {$first eq "" || $arrival < $first} { set first $arrival }
      if {$last eq "" || $arrival > $last} { set last $arrival }
      foreach other [[$iterm getInst] getITerms] {
        if {![$other isInputSignal] || $other eq $iterm || [$other getNet] eq "NULL"} continue
        if {[[$other getNet] getSigType] ni {SIGNAL}} continue
        set slack [get_property [db_sta_pin $other] slack_max]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    # The pads ahead of the gate, nearest first, with each one's delay
    set pads {}
    set iterm [$inst findITerm CLK]
    while {1} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} break
      set pad [$driver getInst]
      set delay [expr {[get_property [db_sta_pin [$pad findITerm Y]] arrival_max_rise] - [get_property [db_sta_pin [$pad findITerm A]] arrival_max_rise]}]
      lappend pads [list $pad $delay]
      set iterm [$pad findITerm A]
    }
    set domain clk_lane
    if {[string match *flit* $kind]} {
      set domain clk_flit
    } elseif {[string match *dec* $kind]} {
      set domain clk_dec
    }
    if {![info exists earliest($domain)] || $first < $earliest($domain)} {
      set earliest($domain) $first
    }
    dict set gates [$inst getName] [list [expr {($first + $last) / 2.0}] $last $worst $pads $first $domain]
  }
  set middles [lsort -real [lmap {name entry} $gates {lindex $entry 0}]]
  set target [lindex $middles [expr {[llength $middles] / 2}]]
  puts "eco: median middle latency of [llength $middles] region gates [format %.1f $target] ps"
  # Time the lanes' gates and clk_ring before any change: the timer's
  # slack query stopped the session once the netlist had been edited
  set lanes [lane_clock_arrivals]
  set skews [setup_skew_plan $::env(ECO_SKEW_SETUP) $::env(ECO_SKEW_PAD_DELAY)]
  pad_early_gates $target
  set removed 0
  dict for {name entry} $gates {
    lassign $entry middle last worst pads first domain
    set taken 0.0
    set chosen {}
    foreach entry $pads {
      lassign $entry pad delay
      if {$middle - $taken - $delay < $target} break
      # Nor below the earliest sink of its clock among these gates, which
      # would widen the skew (the flit output gate's leaves spread from 525
      # to 681 ps)
      if {$first - $taken - $delay < $earliest($domain)} break
      if {$worst ne "" && $worst < $taken + $delay + $::env(ECO_PAD_SETUP)} break
      set taken [expr {$taken + $delay}]
      lappend chosen $pad
    }
    if {![llength $chosen]} continue
    puts "eco: $name, sinks [format %.1f [expr {2 * $middle - $last}]] to [format %.1f $last] ps, setup behind it [format %.1f $worst] ps: [llength $chosen] of [llength $pads] pads out, about [format %.1f $taken] ps"
    foreach pad $chosen {
      lappend names [$pad getName]
    }
  }
  foreach name [remove_lane_pads $lanes $target] {
    lappend names $name
  }
  balance_ring $lanes
  apply_setup_skews $skews
  # The resizer takes them out, so that its parasitics stay consistent (the
  # nets taken out by odb left EST-0104 at the next buffer inserted). It
  # strips every buffer when given none, so it is called only with names.
  if {[info exists names] && [llength $names]} {
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
      error "eco: [llength $names] clock pads named, [llength $cells] found"
    }
    remove_buffers {*}$cells
    set block [ord::get_db_block]
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      } else {
        puts "eco: $name was not taken out"
      }
    }
  }
  puts "eco: $removed clock pads taken out ahead of the region gates"
  incr ::clock_changes $removed
}

# Lanes: the pads ahead of each lane's two gates, and clk_ring at its pin
# A lane's sinks are inside it: the middle of a pin's sinks is the pin's
# arrival with the lane's own tree (its Liberty view) added. On the eighth
# pass's routed top the east lanes came out late, lane 4's clk_lane pin at
# 462.1 ps at SS against 411.4 at lane 0, and lane 4's registers set
# clk_lane's insertion (619.4 ps against 600).
proc pad_chain {gate} {
  set pads {}
  set iterm [$gate findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    set pad [$driver getInst]
    set delay [expr {[get_property [db_sta_pin [$pad findITerm Y]] arrival_max_rise] - [get_property [db_sta_pin [$pad findITerm A]] arrival_max_rise]}]
    lappend pads [list $pad $delay]
    set iterm [$pad findITerm A]
  }
  return $pads
}

proc lane_clock_arrivals {} {
  set block [ord::get_db_block]
  set latency [lane_pin_latency $::env(LANE_VIEWS)/frx_lane_SS.lib]
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frx_lane"} continue
    if {![regexp {(\d+)$} [$inst getName] -> lane]} continue
    set entry [dict create inst $inst]
    foreach pin {clk_lane clk_flit clk_ring} {
      set arrival [get_property [db_sta_pin [$inst findITerm $pin]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "eco: no clock arrival at [$inst getName]/$pin"
      }
      dict set entry $pin $arrival
      dict set entry ${pin}_tree [dict get $latency $pin]
    }
    foreach kind {lane flit} {
      set gate [$block findInst "u_clock_lane${lane}.u_${kind}_gate.u_icg"]
      if {$gate eq "NULL"} {
        error "eco: no $kind gate for lane $lane"
      }
      dict set entry ${kind}_pads [pad_chain $gate]
    }
    dict set lanes $lane $entry
  }
  # The top's own clk_ring registers and the cell that heads their subtree
  dict set lanes ring_top [ring_top_tree]
  return $lanes
}

# Take pads out ahead of both gates of a lane, one pair at a time, while its
# clk_lane middle comes nearer the median middle of the region gates. Both
# gates lose the same number, so the lane's crossings between clk_lane and
# clk_flit stay as they are.
proc remove_lane_pads {lanes target} {
  set names {}
  dict for {lane entry} $lanes {
    if {$lane eq "ring_top"} continue
    set middle [expr {[dict get $entry clk_lane] + [dict get $entry clk_lane_tree]}]
    set lane_pads [dict get $entry lane_pads]
    set flit_pads [dict get $entry flit_pads]
    set taken 0.0
    set count 0
    while {$count < [llength $lane_pads] && $count < [llength $flit_pads]} {
      set delay [lindex $lane_pads $count 1]
      if {abs($middle - $taken - $delay - $target) >= abs($middle - $taken - $target)} break
      set taken [expr {$taken + $delay}]
      lappend names [[lindex $lane_pads $count 0] getName] [[lindex $flit_pads $count 0] getName]
      incr count
    }
    dict set ::lane_pads_taken $lane $taken
    if {$count} {
      puts "eco: lane $lane, clk_lane middle [format %.1f $middle] ps: $count pads out ahead of each of its gates, about [format %.1f $taken] ps"
    }
  }
  return $names
}

# The top's clk_ring registers, by the tree net that drives them: the net,
# its register pins, their earliest and latest arrivals, and whether the
# net drives registers only (padded then at its driver's input) or tree
# buffers too (padded at the register pins). Nets below a lane pin's branch
# point only.
proc ring_top_tree {} {
  set block [ord::get_db_block]
  set groups {}
  set nets [list [[$block findBTerm clk_ring] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set pins {}
    set buffers 0
    set first ""
    set last ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "frx_lane"} {
        incr buffers
        continue
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
        continue
      }
      set arrival [get_property [db_sta_pin $iterm] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "eco: no clock arrival at [$inst getName]"
      }
      if {$first eq "" || $arrival < $first} { set first $arrival }
      if {$last eq "" || $arrival > $last} { set last $arrival }
      lappend pins $iterm
    }
    if {![llength $pins]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {!$buffers && $driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      lappend groups [list [list [$driver findITerm A]] $first $last]
    } else {
      lappend groups [list $pins $first $last]
    }
  }
  return $groups
}

# Balance clk_ring against clk_lane at each lane
# In scan shift the tester drives clk_ring and clk_lane from one source, and
# inside a lane the ring's crossings (u_registers.u_control_crossing and
# u_counter_crossing) are timed between them. The lane alone meets their
# hold with both pins at the same arrival (49.2 and 89.2 ps at SS, 6.2 and
# 46.3 ps at FF, ring to lane and lane to ring). At the top the ring's own
# tree reached lane 4's clk_ring pin at 270.2 ps at SS and its gate the
# clk_lane pin at 462.1 ps, and flat timing read -186.6 ps of shift-mode
# hold there (-134.2 ps at FF). Each lane's clk_ring pin gets BUFx2 pads
# until it arrives ECO_RING_OFFSET ps after the lane's clk_lane pin, about
# the middle of the window that both directions leave at both corners once
# the two pins' separate trees are derated. The top's own clk_ring
# registers are then padded, group by group at the tree net that drives
# them, up to the later of the lanes' middle and the top's latest register,
# for clk_ring's skew (156.1 ps at SS on the eighth pass: lanes early, and
# the top's own tree spread from 385.5 to 516.7 ps, its leaves in the centre
# column early and single far sinks at the lane sites and the clock entry
# late).
proc balance_ring {lanes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master BUFx2_ASAP7_75t_L
  set offset $::env(ECO_RING_OFFSET)
  set delay $::env(ECO_RING_PAD_DELAY)
  set lane_first ""
  set lane_last ""
  set count 0
  dict for {lane entry} $lanes {
    if {$lane eq "ring_top"} continue
    set inst [dict get $entry inst]
    set lane_pin [expr {[dict get $entry clk_lane] - [dict get $::lane_pads_taken $lane]}]
    set ring_pin [dict get $entry clk_ring]
    set pads [expr {max(0, int(round(($lane_pin + $offset - $ring_pin) / $delay)))}]
    set iterm [$inst findITerm clk_ring]
    lassign [$iterm getAvgXY] found x y
    set pin [db_sta_pin $iterm]
    for {set index 0} {$index < $pads} {incr index} {
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_ring_pad -net_name clock_ring_pad_net
      [$iterm getNet] setSigType CLOCK
    }
    set ring_tree [expr {$ring_pin + $pads * $delay + [dict get $entry clk_ring_tree]}]
    if {$lane_first eq "" || $ring_tree < $lane_first} { set lane_first $ring_tree }
    if {$lane_last eq "" || $ring_tree > $lane_last} { set lane_last $ring_tree }
    puts "eco: lane $lane, clk_ring pin [format %.1f $ring_pin] ps against clk_lane [format %.1f $lane_pin] ps: $pads pads of about $delay ps"
    incr count $pads
  }
  # Every group of the top's clk_ring registers up to the later of the
  # lanes' middle and the top's latest register
  set groups [dict get $lanes ring_top]
  set target [expr {($lane_first + $lane_last) / 2.0}]
  foreach group $groups {
    set target [expr {max($target, [lindex $group 2])}]
  }
  set padded 0
  set top_first ""
  set top_last ""
  foreach group $groups {
    lassign $group iterms first last
    set pads [expr {max(0, int(round(($target - ($first + $last) / 2.0) / $delay)))}]
    set pins [lmap iterm $iterms {db_sta_pin $iterm}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    for {set index 0} {$index < $pads} {incr index} {
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_ring_pad -net_name clock_ring_pad_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
    if {$pads} { incr padded }
    incr count $pads
    set shifted [expr {$first + $pads * $delay}]
    if {$top_first eq "" || $shifted < $top_first} { set top_first $shifted }
    set shifted [expr {$last + $pads * $delay}]
    if {$top_last eq "" || $shifted > $top_last} { set top_last $shifted }
  }
  puts "eco: the top's clk_ring registers in [llength $groups] groups padded towards [format %.1f $target] ps, $padded groups padded, about [format %.1f $top_first] to [format %.1f $top_last] ps after; the lanes' at about [format %.1f $lane_first] to [format %.1f $lane_last] ps"
  incr ::clock_changes $count
}
