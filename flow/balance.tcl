# Balance chains of the related clocks at the top

# The balance chain of a clock, from its root: BUFx4 cells named
# balance_<clock>_*, each driving the next or the clock's tree
proc balance_chain {clock} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "balance_${clock}_*" [$inst getName]]} {
      lappend members $inst
    }
  }
  set chain {}
  foreach inst $members {
    set input [[$inst findITerm A] getNet]
    set fed 0
    foreach other $members {
      if {[[$other findITerm Y] getNet] eq $input} {
        set fed 1
      }
    }
    if {!$fed} {
      lappend chain $inst
    }
  }
  if {[llength $members] && [llength $chain] != 1} {
    error "balance chain of $clock has [llength $chain] heads"
  }
  while {[llength $chain] < [llength $members]} {
    set output [[[lindex $chain end] findITerm Y] getNet]
    set next ""
    foreach other $members {
      if {[[$other findITerm A] getNet] eq $output} {
        set next $other
      }
    }
    if {$next eq ""} {
      error "balance chain of $clock breaks after [[lindex $chain end] getName]"
    }
    lappend chain $next
  }
  return $chain
}

# Take the first count buffers out of a balance chain
proc balance_shorten {chain count} {
  set root [[[lindex $chain 0] findITerm A] getNet]
  if {$count < [llength $chain]} {
    set keep [[lindex $chain $count] findITerm A]
    $keep disconnect
    $keep connect $root
  } else {
    set output [[[lindex $chain end] findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
  }
  set nets {}
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
