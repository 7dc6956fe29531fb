# Flat setup and hold

# Check that every net across a lane's edge has both levels' parts
if {[llength $estimates]} {
  puts "note nets across the lane edges not checked at $corner: a level has no parasitics"
} else {
  judge flat_split_nets_${tag}_count [split_nets] <= 0
}

foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    incr misses
    puts "flat_timing_${check}_${tag}_ps MISS (no constrained $check path)"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  judge flat_timing_${check}_${tag}_ps [expr {$worst * 1e12}] >= 0
  judge flat_timing_${check}_tns_${tag}_ps [expr {$total * 1e12}] "" ""

  # List the worst paths and write them in full
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set start [[[$end path] start_path] pin]
    set clock [$end target_clk]
    puts [format "  %.1f ps from %s to %s (%s)" [expr {[$end slack] * 1e12}] [get_full_name $start] \
            [get_full_name [$end pin]] [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]]
  }
  set report $out/${check}_$tag.rpt
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  puts "flat: worst $check paths in $report"
}
