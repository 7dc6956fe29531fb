# Timing ECO on the routed database
# Extracts the routed wires, repairs slew and hold where the extracted
# parasitics miss the margins, and routes the touched nets again. Cells that
# the repair leaves alone stay where they are.
source flow/platform.tcl
source flow/checks.tcl
source flow/balance.tcl
# The top runs one corner a session (slew at SS, hold at FF), because with
# several corners loaded a divided clock takes the slow corner's latency to
# its divider at the fast one too
read_corners $::env(ECO_CORNERS)
set input [expr {[info exists ::env(IN)] ? $::env(IN) : "route"}]
read_db $::env(OUT)/$input.odb
# Wire values for the nets that the top's repair makes, which carry no
# extracted parasitics. The lane was signed off with the repair's own
# estimates, under which it buffers no wire.
set top_level [expr {[info exists ::env(ECO_TOP)] && $::env(ECO_TOP)}]
if {$top_level} {
  source $platform_dir/setRC.tcl
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The lane's scan-shift round takes the scan enable from its SDC, which
# checks its hold at the flip-flops' SE pins (ECO_SCAN_ENABLE=sdc); the
# other rounds free it as every flow stage does
if {![info exists ::env(ECO_SCAN_ENABLE)] || $::env(ECO_SCAN_ENABLE) ne "sdc"} {
  free_scan_enable
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF (ECO_PHASE=extract), and the
# repair session reads that SPEF
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(OUT)/$input.spef
  exit
}
foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $::env(OUT)/$input.spef
}

# Worst slack in ps (the command answers in seconds)
proc eco_slack {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc eco_report {label} {
  puts "eco: $label setup [format %.2f [eco_slack max]] ps, hold [format %.2f [eco_slack min]] ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# repair_design judges slew on its own wire estimates (EST-0027), and on the
# lane it once left a pin 10 ps over the limit that it reported repaired.
# Check again on the extracted parasitics, which stay on every net whose
# wires are unchanged, against a share of each pin's limit, and give each
# driver of a pin still over it the next larger drive of its family and Vt.
proc next_drive {master} {
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(\w+)$} $master -> base vt]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < [lindex $best 1])} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}

proc upsize_slew_drivers {share} {
  # The kit's Liberty limits every pin to 320 ps of transition
  set limit [expr {320.0 * $share}]
  set_max_transition $limit [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    with_output_to_variable text {
      report_check_types -max_slew -violators
    }
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line]} continue
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> name]} {
        error "eco: slew report line not understood: $line"
      }
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "eco: $name over [format %.0f $limit] ps, driven by no single cell pin"
        continue
      }
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [list $inst $name]
    }
    if {[dict size $drivers] == 0} {
      puts "eco: every pin within [format %.0f $limit] ps of transition on the extracted parasitics"
      return
    }
    dict for {name entry} $drivers {
      lassign $entry inst pin
      set master [get_property $inst ref_name]
      set bigger [next_drive $master]
      if {$bigger eq ""} {
        puts "eco: $pin over [format %.0f $limit] ps; its driver $name ($master) has no larger drive"
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
      puts "eco: round $round, $name from $master to $bigger for $pin"
    }
  }
  puts "eco: pins still over [format %.0f $limit] ps after three rounds"
}

eco_report "before"
# Note every cell's place and every pin's net, so that only the nets of new,
# moved and resized cells and of changed connections are routed again
set before [dict create]
set pin_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pin_nets [$iterm getId] [$net getName]
    }
  }
}

# Rebalance the related clocks at the top on the extracted parasitics
# The clock stage balanced them on placement estimates, with chains of
# BUFx4 ahead of the earlier trees; routed, the trees came out faster than
# estimated and the chains, being cells, did not. Each chain is shortened or
# lengthened by whole buffers so that the mean register arrivals meet the
# latest floor that a chain can reach.
set balanced 0
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE)} {
  set step 32.0
  set chains [dict create]
  foreach clock {clk_lane clk_flit clk_dec} {
    dict set chains $clock [balance_chain $clock]
  }
  set floor -1e9
  dict for {clock chain} $chains {
    set mean [mean_clock_arrival $clock]
    dict set means $clock $mean
    set floor [expr {max($floor, $mean - [llength $chain] * $step)}]
    puts "eco: $clock mean arrival [format %.1f $mean] ps, [llength $chain] balance buffers"
  }
  dict for {clock chain} $chains {
    set remove [expr {int(round(([dict get $means $clock] - $floor) / $step))}]
    set remove [expr {min($remove, [llength $chain])}]
    if {$remove > 0} {
      balance_shorten $chain $remove
      incr balanced $remove
      puts "eco: $clock chain shortened by $remove buffers, to about [format %.1f [expr {[dict get $means $clock] - $remove * $step}]] ps"
    }
  }
}

set hold [eco_slack min]
with_output_to_variable slew_text {
  report_check_types -max_slew -max_capacitance -violators
}
set slew_clean [expr {[string trim $slew_text] eq ""}]
set setup_clean [expr {![info exists ::env(ECO_SETUP)] || !$::env(ECO_SETUP) || [eco_slack max] >= 0}]
if {$hold >= $hold_margin && $slew_clean && $setup_clean && !$balanced} {
  puts "eco: nothing to repair"
  write_db $::env(OUT)/eco.odb
  exit
}

# Repair on the extracted parasitics, with the router told which nets change
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
upsize_slew_drivers 0.9
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  # Setup repair needs wire values for its new buffers' nets
  if {!$top_level} {
    source $platform_dir/setRC.tcl
  }
  repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -skip_gate_cloning
  puts "eco: after setup repair, setup [format %.2f [eco_slack max]] ps"
}
# Keep the scan-shift round's hold buffers off the functional input cones
# This session times only scan shift, where setup has 100 ns. A delay cell
# that it put on rst_lane's port net to gain 3 ps at one synchroniser
# delayed every reset path and missed func setup at SS by 52 ps, and on the
# net after the port's buffer by 211 ps. The nets from the functional input
# ports to the first flip-flops are left alone, and the endpoints that they
# leave short get a delay cell at the pin, within the pin's func setup slack
# at SS (ECO_SETUP_SLACKS).
set scan_round [expr {[info exists ::env(ECO_SCAN_ENABLE)] && $::env(ECO_SCAN_ENABLE) eq "sdc"}]
if {$scan_round} {
  set cone [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [string match scan_* $name] || [string match clk_* $name]} continue
    if {[$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict for {name flag} $cone {
    set_dont_touch [get_nets $name]
  }
  puts "eco: [dict size $cone] nets from the functional inputs to the first flip-flops kept free of hold buffers"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
if {$scan_round} {
  set slacks [dict create]
  set file [open $::env(ECO_SETUP_SLACKS)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "eco: setup slack line not understood: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $file
  dict for {name flag} $cone {
    unset_dont_touch [get_nets $name]
  }
  set count 0
  set held [dict create]
  set added [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]]} continue
      set setup [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : 300.0}]
      set spent [expr {[dict exists $added $name] ? [dict get $added $name] : 0.0}]
      # A delay cell takes at most 40 ps at SS
      if {$setup - $spent - 40.0 < 10.0} {
        dict set held $name [list [get_property $path slack] $setup]
        continue
      }
      incr count
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_name hold_pin_$count -net_name hold_pin_${count}_net
      dict set added $name [expr {$spent + 40.0}]
      incr inserted
    }
    puts "eco: pin hold round $round, $inserted delay cells"
    if {!$inserted} break
  }
  puts "eco: $count delay cells at endpoint pins, [dict size $held] endpoints left for their setup slack at SS"
  dict for {name entry} $held {
    puts "eco: hold at $name left at [format %.1f [lindex $entry 0]] ps, setup at SS [format %.1f [lindex $entry 1]] ps"
  }
}
puts "eco: after repair, setup [format %.2f [eco_slack max]] ps, hold [format %.2f [eco_slack min]] ps (changed nets on wire-load estimates)"

# Legalize the new and resized cells. At the top every unchanged cell is
# locked, so that only those move and only their nets are routed again; if
# the locked rows leave a cell no room, the neighbours may move after all.
# In the lane the neighbours move as little as the legalizer needs, since
# resized output flops held among locked cells moved away from their ports
# and missed output setup by 82 ps at sign-off.
set locked {}
if {$top_level} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization"
}
set legal [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$legal != 0} {
  puts "eco: legalization with locked cells failed ($message); neighbours may move"
  detailed_placement
}
check_placement -verbose
global_connect

# Take the wires off every net of a new, moved or resized cell and of every
# changed connection, and route them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old ""
    if {[dict exists $pin_nets [$iterm getId]]} {
      set old [dict get $pin_nets [$iterm getId]]
    }
    if {$old ne "" && ($net eq "NULL" || [$net getName] ne $old)} {
      set old_net [$block findNet $old]
      if {$old_net ne "NULL"} {
        dict set touched $old $old_net
      }
    }
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$moved || [$net getName] ne $old} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
set congestion_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
if {[info exists ::env(ECO_CONGESTION_ITERATIONS)]} {
  lappend congestion_args -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
}
global_route -end_incremental {*}$congestion_args
set_thread_count [ord::thread_count]
# The top caps the passes: its last markers after routing took several
# minutes a pass
set passes [expr {[info exists ::env(ECO_DROUTE_PASSES)] ? $::env(ECO_DROUTE_PASSES) : 64}]
# The router can stop on a pin that has lost its access point beside a new
# or resized cell (DRT-1231), on a net whose wires were kept. Each such
# net's wires are taken off and the routing runs again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $::env(OUT)/eco_drc.rpt \
      -droute_end_iter $passes -verbose 1]
  } message]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![string match "*DRT-1231*" $message] || ![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    # The router prints the instance name as the database holds it, with
    # its brackets escaped or not
    set split [string last "/" $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: $pin has no access point; the wires of [[$iterm getNet] getName] are taken off and routing runs again"
  }
}

write_db $::env(OUT)/eco.odb
puts "eco: repaired nets routed again; the next extraction times them"
