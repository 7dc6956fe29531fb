# Clock tree
source flow/platform.tcl
source flow/checks.tcl

# Repair hold here at both corners, or at FF in a session of its own where a
# divided clock would take the slow corner's latency to its divider at FF too
set hold_session [expr {[info exists ::env(HOLD_SESSION)] && $::env(HOLD_SESSION)}]
if {$hold_session} {
  read_corners {SS}
} else {
  read_corners {SS FF}
}
read_db $::env(OUT)/place.odb
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree, to hang them on the register tree later
# The tree builder puts macros on a tree of their own, which clocked them well
# ahead of the write data's launch registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Take the dividers' clock gates and test multiplexers off the tree, to feed
# them from the clk_lane root. The divided clocks then start where the
# clk_lane tree starts, so that their own trees can be balanced against it.
# The divider's registers stay on the tree with the logic that feeds them.
set divider_clocks {}
set lane_root ""
set clock_port [$block findBTerm clk_lane]
if {$clock_port ne "NULL"} {
  set lane_root [$clock_port getNet]
  foreach iterm [$lane_root getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_clock_divider* [$inst getName]] && ![string match *DF* $master]} {
      lappend divider_clocks $iterm
    }
  }
}
foreach iterm $divider_clocks {
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from the clk_lane root"
  $iterm disconnect
}

# Build the trees
set buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels

# Hang each SRAM clock pin on the leaf net of the nearest ungated clk_lane register
set leaves {}
foreach pin [all_registers -clock clk_lane -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
  set net [$iterm getNet]
  set gated 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} continue
  lassign [$iterm getAvgXY] found x y
  lappend leaves [list $x $y $net]
}
foreach {iterm root} $sram_clocks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no ungated clk_lane register found for [$inst getName]"
  }
  $iterm connect $best
  puts "cts: [$inst getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

foreach iterm $divider_clocks {
  $iterm connect $lane_root
}

write_db $::env(OUT)/cts_raw.odb

# Balance the three related clocks at the slow corner, one buffer at a time
# ahead of each earlier tree, until its mean register arrival is within 20 ps
# of the latest one
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots {}
if {[llength $divider_clocks]} {
  set loads {}
  foreach iterm [$lane_root getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $divider_clocks} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set roots clk_lane [list [$lane_root getName] $loads]
  foreach clock {clk_flit clk_dec} mux {u_flit_mux u_dec_mux} {
    set driver [get_pins u_clock_divider.$mux.u_mux/Y]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    dict set roots $clock [list [get_full_name $net] [lmap pin $loads {get_full_name $pin}]]
  }
}
set target 0
if {[dict size $roots]} {
  foreach clock {clk_lane clk_flit clk_dec} {
    set target [expr {max($target, [mean_clock_arrival $clock SS])}]
  }
}
dict for {clock root} $roots {
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_clock_arrival $clock SS]
    puts "cts: $clock mean arrival [format %.1f $mean] ps, target [format %.1f $target] ps"
    if {$target - $mean < 20} break
    lassign [dict get $roots $clock] net loads
    set name balance_${clock}_$round
    lassign [[sta::sta_to_db_pin [lindex [get_pins [lindex $loads 0]] 0]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $net] -load_pins [get_pins $loads] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    set new_net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    dict set roots $clock [list [get_full_name $new_net] $loads]
    estimate_parasitics -placement
  }
}

write_db $::env(OUT)/cts_tree.odb

# Time the trees with the budgets taken from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Repair slew, setup and hold, hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -max_passes 4000 -repair_tns 100
if {!$hold_session} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/cts.odb
