# Floorplan and scan check
source scripts/floorplan_measure.tcl

set settings [read_settings $::env(SETTINGS)]
read_db $::env(DB)
set block [ord::get_db_block]
set level [expr {[$block getName] eq "frx_lane" ? "LANE" : "TOP"}]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    miss "setting $key is not defined"
    return 0
  }
  return [dict get $settings $key]
}

# Read the die-area goal of a design from its locked limits
proc die_area_goal {design} {
  set path signoff/$design.limits.toml
  if {![file exists $path]} {
    miss "no limits file $path"
    return {}
  }
  set file [open $path]
  set goals {}
  set goal {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\[} $line]} {
      lappend goals $goal
      set goal {}
    } elseif {[regexp {^\s*(figure|min|max)\s*=\s*"?([^"]*)"?\s*$} $line -> key value]} {
      dict set goal $key $value
    }
  }
  close $file
  lappend goals $goal
  foreach goal $goals {
    if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2"} {
      if {![dict exists $goal min] || ![dict exists $goal max]} {
        miss "die_area_um2 goal in $path has no min and max"
        return {}
      }
      return [list [dict get $goal min] [dict get $goal max]]
    }
  }
  miss "no die_area_um2 goal in $path"
  return {}
}

# Hold an outline to its die-area goal
proc check_die_area {what design width height} {
  set goal [die_area_goal $design]
  if {![llength $goal]} return
  lassign $goal low high
  set area [expr {$width * $height}]
  if {$area < $low || $area > $high} {
    miss [format "%s area %.0f um2, goal %.0f to %.0f" $what $area $low $high]
  } else {
    pass [format "%s area %.0f um2 (goal %.0f to %.0f)" $what $area $low $high]
  }
}

# Hold the top's outline to 2.5:1 within 0.05
proc check_aspect {what width height} {
  set aspect [expr {$width / $height}]
  if {$aspect < 2.45 || $aspect > 2.55} {
    miss [format "%s aspect %.2f:1, wanted 2.45 to 2.55" $what $aspect]
  } else {
    pass [format "%s aspect %.2f:1" $what $aspect]
  }
}

puts "floorplan check of [$block getName] ([file tail $::env(DB)]) against [file tail $::env(SETTINGS)]"

# Apply the self-test's bad edits
if {[info exists ::env(BAD)] && $::env(BAD) ne ""} {
  puts "bad edits from $::env(BAD)"
  source $::env(BAD)
}

# Check both levels' outlines in the settings
set lane_width [setting LANE_WIDTH]
set lane_height [setting LANE_HEIGHT]
set top_width [setting TOP_WIDTH]
set top_height [setting TOP_HEIGHT]
check_die_area "settings: lane" frx_lane $lane_width $lane_height
check_die_area "settings: top" chasm_frx $top_width $top_height
check_aspect "settings: top" $top_width $top_height

# Check that the top's columns add up to its width exactly
set strip [setting TOP_STRIP]
set channel [setting TOP_LANE_CHANNEL]
set centre [setting TOP_CENTRE_WIDTH]
set sum [expr {2 * ($strip + 4 * $lane_width + 4 * $channel) + $centre}]
if {abs($sum - $top_width) > 0.001} {
  miss [format "settings: strips, lanes, channels and centre add up to %.3f um, not %s" $sum $top_width]
} else {
  pass [format "settings: strips, lanes, channels and centre add up to %.3f um" $sum]
}
if {$channel > 12.0} {
  miss "settings: lane channel $channel um is over 12 um"
} else {
  pass "settings: lane channel $channel um"
}

# Check that a lane fits between the south strip and the north edge
if {$lane_height + $strip > $top_height + 0.001} {
  miss "settings: lane height $lane_height um above the $strip um strip exceeds the top's $top_height um"
} else {
  pass "settings: lane height $lane_height um above the $strip um strip"
}

# Check the utilization targets and layers of both levels
foreach {name target allowed} {LANE 54 M5 TOP 52 M7} {
  set value [setting ${name}_UTILIZATION]
  if {$value != $target} {
    miss "settings: ${name}_UTILIZATION is $value, the target is $target%"
  }
  set max_layer [setting ${name}_MAX_LAYER]
  if {$max_layer ne $allowed} {
    miss "settings: ${name}_MAX_LAYER is $max_layer, the floorplan allows $allowed"
  } else {
    pass "settings: [string tolower $name] signal layers up to $max_layer"
  }
}

# Check the outline against the settings
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
foreach {name value} [list WIDTH $width HEIGHT $height] {
  set wanted [setting ${level}_$name]
  if {abs($value - $wanted) > 0.001} {
    miss "die [string tolower $name] $value um, settings say $wanted"
  } else {
    pass "die [string tolower $name] $value um"
  }
}
check_die_area "die" [$block getName] $width $height
if {$level eq "TOP"} {
  check_aspect "die" $width $height
}

# Check the channels between partitions at the top
if {$level eq "TOP"} {
  foreach gap [channel_widths] {
    lassign $gap left right gap_width
    # The centre column lies between lanes 3 and 4. The mirrored lanes sit
    # 0.024 um west of the column grid, which puts their M5 pins on the
    # tracks (Floorplan, mirrored lanes), so the gap is that much narrower.
    if {$left eq "u_lane3" && $right eq "u_lane4"} {
      if {abs($gap_width - 2 * $channel - $centre + 0.024) > 0.001} {
        miss [format "centre column and its channels are %.3f um" $gap_width]
      }
      continue
    }
    if {$gap_width > 12.001} {
      miss [format "channel %s to %s is %.3f um, over 12 um" $left $right $gap_width]
    }
  }
}

# Check utilization against its target
# The target holds on the routed database. Placement figures only rise
# through the clock tree, repair and routing, so a placed design is held
# only to the upper bound.
set target [dict get {LANE 54 TOP 52} $level]
set measured [utilization]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {abs($measured - $target) > 2.0} {
    miss [format "routed utilization %.1f%%, target %d%% within 2 points" $measured $target]
  } else {
    pass [format "routed utilization %.1f%% (target %d%%)" $measured $target]
  }
} elseif {$measured > $target + 2.0} {
  miss [format "placed utilization %.1f%%, over the %d%% target's upper bound %d%%" $measured $target [expr {$target + 2}]]
} else {
  pass [format "placed utilization %.1f%%, under %d%%" $measured [expr {$target + 2}]]
  puts "note the routed figure is held to $target% within 2 points on the routed database"
}

# Check pin layers: the partition stops at M5, the top at M7
set allowed [expr {$level eq "LANE" ? "M5" : "M7"}]
set top_level [[[$block getTech] findLayer $allowed] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $allowed"
      }
    }
  }
}

# Check pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]] \
                      [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

if {$level eq "LANE"} {
  set sides {
    pipe_rx_* south  lane_index* south
    lane_* east  deskew_start east  clk_* east  rst_* east
    ring_* north  scan_* north  test_mode north
  }
} else {
  set sides {
    pipe_rx_* south  clk_lane south  rst_lane_n south
    flit_* north  clk_flit_out north
    acknak_* east  clk_dec_out east
    ring_* west  clk_ring west  rst_ring_n west  scan_* west  test_mode west
  }
}
set wrong 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [side_of $bterm]
  if {$wanted eq "" || $side ne $wanted} {
    incr wrong
    if {$wrong <= 10} {
      miss "pin $name on the $side edge, wanted [expr {$wanted eq "" ? "a listed side" : $wanted}]"
    }
  }
}
if {$unplaced} {
  miss "$unplaced pins are not placed"
}
if {!$wrong && !$unplaced} {
  pass "every pin on its side"
} elseif {$wrong > 10} {
  miss "$wrong pins on a wrong side in all"
}

# Check macro orientations: SRAM pins stay on M4, so no macro turns
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
    miss "macro [$inst getName] in [$inst getOrient], allowed R0 and MY"
  }
}

# Check that the north ports and their buffers stay off the SRAM stacks
# The stacks end about 1.5 um below the north edge, which leaves no room
# for the port-buffer strip above them.
if {$level eq "TOP"} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  if {![llength $srams]} {
    miss "no SRAM placed, north strip not checked"
  } else {
    set stack_top [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
    puts [format "note SRAM stacks end %.3f um below the north edge" [expr {$height - [microns $stack_top]}]]
    set north_pins 0
    set pins_over 0
    set cells_over 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]] || [side_of $bterm] ne "north"} continue
      incr north_pins
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      foreach box $srams {
        if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin]} {
          incr pins_over
          if {$pins_over <= 5} {
            miss "north pin [$bterm getName] stands over an SRAM stack"
          }
          break
        }
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        foreach box $srams {
          if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin] && [$cell_box yMin] >= [$box yMax]} {
            incr cells_over
            if {$cells_over <= 5} {
              miss "port cell [$cell getName] of [$bterm getName] lies above an SRAM stack"
            }
            break
          }
        }
      }
    }
    if {!$north_pins} {
      miss "no north pins placed"
    } elseif {!$pins_over && !$cells_over} {
      pass "$north_pins north pins and their port cells beside or between the SRAM stacks"
    } else {
      miss "$pins_over north pins and $cells_over port cells over the SRAM stacks in all"
    }
  }
}

# Check the keep-out at the top: blocked for cells and on M1 to M7, and empty
if {$level eq "TOP"} {
  set keepout_width [setting TOP_KEEPOUT_WIDTH]
  set keepout_height [setting TOP_KEEPOUT_HEIGHT]
  set found ""
  foreach box [keepouts] {
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {abs(($x0 + $x1) / 2 - $width / 2) < 0.01 && abs(($x1 - $x0) - $keepout_width) < 0.01 &&
        [microns [$box yMin]] == 0 && abs([microns [$box yMax]] - $keepout_height) < 0.01} {
      set found $box
    }
  }
  if {$found eq ""} {
    miss "no placement blockage of $keepout_width x $keepout_height um at the middle of the south edge"
  } else {
    pass "placement blockage at the middle of the south edge"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$found xMin] && [$box xMax] >= [$found xMax] && [$box yMin] <= [$found yMin] && [$box yMax] >= [$found yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        miss "keep-out has no routing blockage on $layer"
      }
    }
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$found xMax] && [$box xMax] > [$found xMin] && [$box yMin] < [$found yMax] && [$box yMax] > [$found yMin]} {
        incr inside
      }
    }
    if {$inside} {
      miss "$inside instances inside the keep-out"
    } else {
      pass "keep-out empty of cells"
    }
  }
}

# Check scan chains once scan flops exist
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains [setting SCAN_CHAINS_$level]
set longest [setting SCAN_MAX_LENGTH]
if {!$scan_flops} {
  puts "note scan not inserted yet: $chains chains of at most $longest flip-flops not checked"
} else {
  # Read the stitch's chain report beside the database
  set report [file join [file dirname $::env(DB)] scan_chains.txt]
  if {![file exists $report]} {
    miss "scan flops exist but no chain report $report"
  } else {
    set file [open $report]
    set lengths {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^chain (\d+) .* length (\d+) } $line -> index length]} {
        lappend lengths $length
      } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
        miss "unread line in the chain report: $line"
      }
    }
    close $file
    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
    if {[llength $lengths] != $chains || $ports != $chains} {
      miss "[llength $lengths] chains on $ports scan inputs, wanted $chains"
    }
    set worst [tcl::mathfunc::max 0 {*}$lengths]
    if {$worst > $longest} {
      miss "longest chain $worst flip-flops, over $longest"
    } else {
      pass "[llength $lengths] chains, longest $worst flip-flops"
    }
  }
}

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
