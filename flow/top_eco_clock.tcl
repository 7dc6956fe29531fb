# Top ECO: clock changes of a :clock round (sourced by flow/top_eco.tcl)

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
