proc column_order {column} {
  set half [expr {[llength $column] / 2}]
  set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  return [lmap flop [concat $north $south] { lindex $flop 0 }]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Each chain takes a column of equal flop count, runs north along its west half and back south along its
# east half, so that both ends lie near the pins on the south edge. SDFH has only QN, so every stage inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set order [column_order [lrange $flops $first $last]]

  # a synchronizer's first stage (meta in ceq_sync) must not drive a port
  if {[string match *meta* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # the tie that held the output low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 903 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous

  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan stitch: $count flops in $chains chains"
