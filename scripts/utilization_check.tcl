# Utilization and channel check
source scripts/floorplan_measure.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set level [expr {[$block getName] eq "frx_lane" ? "lane" : "top"}]
set misses 0
puts "utilization: [$block getName] from $::env(DB)"

# Apply the self-test's bad edits
if {[info exists ::env(BAD)] && $::env(BAD) ne ""} {
  puts "utilization: bad edits from $::env(BAD)"
  source $::env(BAD)
}

# Judge utilization against its target
# The figure is meant for the routed database, where the target is met
# within 2 points either way.
set target [dict get {lane 54 top 52} $level]
set measured [utilization]
set low [expr {$target - 2}]
set high [expr {$target + 2}]
set verdict ok
if {$measured < $low || $measured > $high} {
  set verdict MISS
  incr misses
}
puts [format "%s_utilization_pct %.1f  target %d, window %d to %d  %s" $level $measured $target $low $high $verdict]

# Judge the channels between neighbouring partitions
# A gap that holds an SRAM is the centre column, not a channel.
if {$level eq "top"} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  set widest ""
  foreach gap [channel_widths] {
    lassign $gap left right width
    set west [[[$block findInst $left] getBBox] xMax]
    set east [[[$block findInst $right] getBBox] xMin]
    set holds_sram 0
    foreach box $srams {
      if {[$box xMin] < $east && [$box xMax] > $west} {
        set holds_sram 1
      }
    }
    if {$holds_sram} {
      puts [format "  %s to %s: %.3f um, holds SRAMs, not a channel" $left $right $width]
      continue
    }
    puts [format "  channel %s to %s: %.3f um" $left $right $width]
    if {$widest eq "" || $width > $widest} {
      set widest $width
    }
  }
  if {$widest eq ""} {
    incr misses
    puts "channel_width_um MISS (no channel between partitions found)"
  } elseif {$widest > 12.0} {
    incr misses
    puts [format "channel_width_um %.3f  limit <= 12  MISS" $widest]
  } else {
    puts [format "channel_width_um %.3f  limit <= 12  ok" $widest]
  }
}

if {$misses} {
  puts "utilization: FAIL ($misses missed)"
  exit 1
}
puts "utilization: PASS"
