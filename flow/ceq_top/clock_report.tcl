# Clock arrival at the top's registers, and at each partition's clock pin plus the partition's insertion delay
# against the top registers at the other end of its boundary paths. The plan allows 50 ps either way. Procedures
# from clock_balance.tcl.
set block [ord::get_db_block]
sta::worst_slack_cmd max
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    lappend registers $inst
  }
}
puts $report "core_clk arrival at [llength $registers] top registers, latest, ps"
puts $report [format "%-6s %8s %8s %8s %8s" corner mean least most spread]
set top_mean {}
foreach corner $::env(CORNERS) {
  set arrivals [lsearch -all -inline -not -exact [lmap inst $registers { clock_arrival $inst CLK $corner }] ""]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  dict set top_mean $corner [mean $arrivals]
  puts $report [format "%-6s %8.1f %8.1f %8.1f %8.1f" $corner [mean $arrivals] $least $most [expr {$most - $least}]]
}

puts $report ""
puts $report "partition clock pin plus its insertion delay ([join $::env(PART_INSERTION) {, }] ps), against the mean of the\
  top registers and against the top registers on its boundary paths, ps"
puts $report [format "%-8s %-6s %8s %10s %10s %10s %8s %8s" partition corner pin registers "off mean" boundary \
  least most]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ceq_part"} {
    lappend partitions [$inst getName]
  }
}
foreach partition [lsort $partitions] {
  set ends {}
  set inst [$block findInst $partition]
  foreach end [find_timing_paths -to [get_pins $partition/*] -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [sta::sta_to_db_pin [get_property $end startpoint]]
  }
  foreach end [find_timing_paths -from [get_pins $partition/*] -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [sta::sta_to_db_pin [get_property $end endpoint]]
  }
  set flops {}
  foreach pin [lsort -unique $ends] {
    if {$pin ne "NULL" && [regexp {^(SDFH|DFF)} [[[$pin getInst] getMaster] getName]]} {
      lappend flops [$pin getInst]
    }
  }
  set flops [lsort -unique $flops]
  foreach corner $::env(CORNERS) insertion $::env(PART_INSERTION) {
    set inside [expr {[clock_arrival $inst core_clk $corner] + $insertion}]
    set offsets [lmap flop $flops { expr {$inside - [clock_arrival $flop CLK $corner]} }]
    puts $report [format "%-8s %-6s %8.1f %10.1f %10.1f %10d %8.1f %8.1f" $partition $corner \
      [expr {$inside - $insertion}] $inside [expr {$inside - [dict get $top_mean $corner]}] [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# the reorder RAMs run ahead of the registers that drive them, which covers their inputs' hold
puts $report ""
puts $report "reorder RAM clock pin against the mean of the registers that drive its inputs, ps"
puts $report [format "%-12s %-6s %8s %10s %8s" RAM corner pin registers ahead]
foreach pin $::ram_clock_pins {
  set ram [$pin getInst]
  set drivers {}
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend drivers {*}[registers_before $net 0]
    }
  }
  set drivers [lsort -unique $drivers]
  foreach corner $::env(CORNERS) {
    set arrival [clock_arrival $ram clk $corner]
    set mean [mean [lsearch -all -inline -not -exact [lmap register $drivers { clock_arrival $register CLK $corner }] ""]]
    puts $report [format "%-12s %-6s %8.1f %10.1f %8.1f" [lindex [split [$ram getName] /] 0] $corner $arrival $mean \
      [expr {$mean - $arrival}]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_clock.rpt]
