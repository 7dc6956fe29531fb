# Flat timing session

# Alias the message filter, which the platform file calls by its OpenROAD name
proc suppress_message {tool id} {
  suppress_msg $id
}

set corner $::env(CORNER)
set mode $::env(MODE)
set tag [string tolower "${corner}_$mode"]
set out $::env(OUT)
set misses 0
puts "flat: $mode mode at $corner, reports in $out"

# Print a figure against its limit and count a miss
proc judge {key value relation limit} {
  global misses
  set text [format "%s %.1f" $key $value]
  if {$relation eq ""} {
    puts $text
    return
  }
  if {[expr "$value $relation $limit"]} {
    puts "$text  limit $relation $limit  ok"
  } else {
    incr misses
    puts "$text  limit $relation $limit  MISS"
  }
}

# Read every flavour's views of the corner
set ::env(FLOW_VT) "R L SL"
source flow/platform.tcl
read_libs $corner {}

# Read the SRAM's view, which is typical only
# The SDC derates its cell delays by a further 10% at every corner.
read_liberty $lib_dir/fakeram_256x128.lib

# Link the top over the lane netlist
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chasm_frx
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "time unit is [sta::unit_scale time] s, the SDC and these checks count in ps"
}

# Check that every lane instance is linked to the lane netlist
set lanes $::env(LANE_INSTANCES)
set found [get_cells -filter "ref_name == frx_lane" *]
if {[llength $found] != [llength $lanes]} {
  error "[llength $found] frx_lane instances in the top, [llength $lanes] listed in LANE_INSTANCES"
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "frx_lane"} {
    error "$lane is no frx_lane instance"
  }
  set inside [llength [get_cells -quiet $lane/*]]
  if {!$inside} {
    error "$lane is a black box: the lane netlist defines no frx_lane"
  }
  puts "flat: $lane has $inside cells"
}

# Stop on a cell without a timing view, physical-only cells aside
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne ""} continue
  set name [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend unknown "[get_full_name $cell] ($name)"
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] cells have no Liberty view: [join [lrange $unknown 0 4] {, }]"
}
puts "flat: [llength [get_cells -hierarchical *]] cells and instances linked"

# Read the top's parasitics, then each lane's under its instance
# A net that crosses a lane's edge is joined at the lane pin, because sta
# adds the lane's part to the network that the top's SPEF made for the net.
# Reading the top's SPEF after the lanes' would replace each such network
# with the top's part alone, so it is read first and only once.
set lane_spef $::env(LANE_SPEF)
set top_spef $::env(TOP_SPEF)
set estimates {}
if {$top_spef eq "none"} {
  lappend estimates top
} else {
  read_spef $top_spef
}
if {$lane_spef eq "none"} {
  lappend estimates lane
} else {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
foreach level $estimates {
  puts "note no parasitics for the $level at $corner: its wires are not counted"
}

# Read the mode's constraints with propagated clocks
# The SDC places its port budgets at the mean clock arrival, which it reads
# from the propagated tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/chasm_frx.$mode.sdc
set_propagated_clock [all_clocks]

# Recompute every delay with the port loads that the SDC sets
sta::delays_invalid

# Count the drivers that the parasitics leave out
with_output_to_variable annotation {
  report_parasitic_annotation
}
foreach kind {unannotated "partially unannotated"} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    error "parasitic annotation report not understood: $annotation"
  }
  puts "note $count $kind drivers at $corner"
}

# Map every register and SRAM clock pin to its clock
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
  return $sinks
}

# Late and nominal arrival of the rising clock edge at a pin, in ps
# The nominal arrival lies midway between early and late, so the derates of
# a trunk that two sinks share cancel between them.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list $late [expr {($late + $early) / 2}]]
}

# Name the lane instance that holds a pin, or the top
proc level_of {pin} {
  global lanes
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $lanes ? $first : "top"}]
}

# Count the drivers across a lane's edge whose net lacks some loads
# The report names pins and ports alike, so levels are taken from the names.
proc split_nets {} {
  global lanes
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set partial [string first "partially unannotated" $annotation]
  if {$partial < 0} {
    error "parasitic annotation report not understood: $annotation"
  }
  set count 0
  set driver_level ""
  foreach line [lrange [split [string range $annotation $partial end] "\n"] 1 end] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set driver_level [lsearch -inline -exact $lanes [lindex [split $name /] 0]]
      set counted 0
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set level [lsearch -inline -exact $lanes [lindex [split $name /] 0]]
      if {!$counted && $level ne $driver_level} {
        incr count
        set counted 1
      }
    } elseif {[string trim $line] ne ""} {
      error "parasitic annotation line not understood: $line"
    }
  }
  return $count
}

# Run the checks
foreach check $::env(CHECKS) {
  puts "flat: $check"
  source scripts/$check.tcl
}

# Apply the self-test's bad edits and run the checks again
if {[info exists ::env(BAD)] && $::env(BAD) ne ""} {
  puts "flat: bad edits from $::env(BAD)"
  set misses 0
  source $::env(BAD)
  foreach check $::env(CHECKS) {
    puts "flat: $check after the bad edits"
    source scripts/$check.tcl
  }
}

if {[llength $estimates]} {
  puts "flat: $misses misses, no parasitics for the [join $estimates { and }]"
} else {
  puts "flat: $misses misses"
}
puts "flat: done"
exit [expr {$misses ? 1 : 0}]
