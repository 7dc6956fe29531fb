# Floorplan measures

# Read KEY = VALUE lines of a make settings file
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Tell cells that utilization leaves out: taps, end caps, fill and decap
proc is_physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match TAPCELL* $name] ||
                [string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard-cell area, SRAM area and footprints of hardened blocks
proc area_by_kind {} {
  set cells 0.0
  set srams 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[string match fakeram* [$master getName]]} {
        set srams [expr {$srams + $area}]
      } else {
        set blocks [expr {$blocks + $area}]
      }
    } elseif {![is_physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $srams $blocks]
}

# Hard placement blockages (the keep-out) and their area
# Soft blockages only steer the global placer and take no area.
proc keepouts {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

# Utilization as the floorplan defines it, in percent
# In a partition: cell area over the core. At the top: cell and SRAM area
# over the core less the partitions' footprints and the keep-out.
proc utilization {} {
  lassign [area_by_kind] cells srams blocks
  set core [box_area [[ord::get_db_block] getCoreArea]]
  set keepout 0.0
  foreach box [keepouts] {
    set keepout [expr {$keepout + [box_area $box]}]
  }
  set own [expr {$core - $blocks - $keepout}]
  return [expr {100.0 * ($cells + $srams) / $own}]
}

# Gaps between horizontally neighbouring hardened blocks, in um
proc channel_widths {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    lappend edges [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
  }
  set edges [lsort -real -index 0 $edges]
  set widths {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend widths [list [lindex $left 2] [lindex $right 2] [expr {[lindex $right 0] - [lindex $left 1]}]]
  }
  return $widths
}

# Print the measures when run on its own
if {[info exists ::env(MEASURE)]} {
  read_db $::env(DB)
  puts [format "utilization: %.1f%%" [utilization]]
  foreach width [channel_widths] {
    puts [format "channel %s to %s: %.3f um" {*}$width]
  }
}
