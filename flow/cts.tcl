# Clock tree
source flow/platform.tcl
source flow/checks.tcl
read_corners {SS FF}
read_db $::env(OUT)/place.odb
read_constraints $::env(SDC)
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

# Time the trees with the budgets taken from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Repair slew, setup and hold, hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -max_passes 4000 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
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
