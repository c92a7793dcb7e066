namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable order {}
  variable members {}
  variable reached {}
}

# the scan element after NET: a flop's SI, a lockup latch, a hardened block's scan input or a scan output port,
# reached through buffers only, with the buffers on the way
proc scan_reorder::successor {net} {
  set front [list [list $net {}]]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set ahead {}
    foreach entry $front {
      lassign $entry net path
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $path]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $iterm $path]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $iterm $path]
        } elseif {[regexp {^D[LH]L} $master] && $pin eq "D"} {
          lappend found [list latch $iterm $path]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend ahead [list [$output getNet] [concat $path [list $inst]]]
          }
        }
      }
    }
    set front $ahead
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "[llength $found] scan elements follow net [$net getName]."
  }
  return [lindex $found 0]
}

proc scan_reorder::output_net {inst} {
  variable block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# the input port at the root of a clock pin, through gates, buffers and inverters
proc scan_reorder::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 921 "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# Orders ITEMS ({key x y} each) by repeatedly taking the one nearest to the last, from X Y on.
proc scan_reorder::nearest_first {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item key x y
  }
  return $ordered
}

# Walks the tree below NET depth first. The flops on a net come out together, nearest first, and the branches of a
# net are taken nearest first from the last flop placed, so the order crosses between leaves as the tree branches.
proc scan_reorder::walk {net x y} {
  variable order
  variable members
  variable reached
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[dict exists $members $inst]} {
        lappend flops [list $inst {*}[$inst getLocation]]
      }
    } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $reached [$output getNet]]} {
        dict set reached [$output getNet] 1
        lappend branches [list [$output getNet] {*}[$inst getLocation]]
      }
    }
  }

  set items {}
  if {[llength $flops]} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    lappend items [list leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  foreach branch $branches {
    lappend items $branch
  }
  while {[llength $items]} {
    set item [lindex [nearest_first $items $x $y] 0]
    set items [lsearch -all -inline -exact -not -index 0 $items [lindex $item 0]]
    if {[lindex $item 0] eq "leaf"} {
      foreach flop [nearest_first $flops $x $y] {
        lappend order [lindex $flop 0]
        lassign $flop inst x y
      }
    } else {
      lassign [walk [lindex $item 0] $x $y] x y
    }
  }
  return [list $x $y]
}

proc scan_reorder::shared_leaves {segments} {
  set shared 0
  set hops 0
  foreach segment $segments {
    set previous ""
    foreach inst $segment {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne ""} {
        incr hops
        if {$leaf eq $previous} {
          incr shared
        }
      }
      set previous $leaf
    }
  }
  return [list $shared $hops]
}

set block $scan_reorder::block

# Chains as they stand, cut into segments of flops between the other elements. A segment that starts at a scan
# input keeps the number of buffers ahead of it, and the others -1.
set segments {}
set segment_inputs {}
set segment_ends {}
set segment_roots {}
set head_buffers {}
set scan_buffers {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set input $net
  set at_port 1
  while {1} {
    lassign [scan_reorder::successor $net] kind object path
    lappend scan_buffers {*}$path
    if {$kind eq "flop"} {
      if {![llength $flops]} {
        set input [$object getNet]
        set head [expr {$at_port ? [llength $path] : -1}]
      }
      lappend flops [$object getInst]
      set net [scan_reorder::output_net [$object getInst]]
      continue
    }
    if {[llength $flops]} {
      lappend segments $flops
      lappend segment_inputs $input
      lappend segment_ends $object
      lappend segment_roots [scan_reorder::clock_root [[lindex $flops 0] findITerm CLK]]
      lappend head_buffers $head
      set flops {}
    }
    set at_port 0
    if {$kind eq "port"} {
      break
    } elseif {$kind eq "latch"} {
      set net [[[$object getInst] findITerm Q] getNet]
    } else {
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $pin] getNet]
    }
  }
}
lassign [scan_reorder::shared_leaves $segments] shared_before hops

# A scan hop between two leaves of the tree misses hold at the fast corner, because the derates on the clock paths
# that the two flops do not share outweigh a QN-to-SI path. The flops of each clock are therefore strung in the order
# of a walk down its tree, over the flops of that clock's segments.
set placed {}
foreach root [lsort -unique $segment_roots] {
  set scan_reorder::members {}
  set scan_reorder::order {}
  foreach segment $segments segment_root $segment_roots {
    if {$segment_root eq $root} {
      foreach inst $segment {
        dict set scan_reorder::members $inst 1
      }
    }
  }
  set root_net [[$block findBTerm $root] getNet]
  dict set scan_reorder::reached $root_net 1
  scan_reorder::walk $root_net 0 0
  if {[llength $scan_reorder::order] != [dict size $scan_reorder::members]} {
    utl::error FLW 922 "The walk down the $root tree found [llength $scan_reorder::order] of\
      [dict size $scan_reorder::members] scan flops."
  }
  dict set placed $root $scan_reorder::order
}

# Each segment takes the next flops of its clock's order, as many as it had, so that the chain lengths, and with
# them the inversion count of each chain, stay as stitched.
set taken {}
set new_segments {}
foreach segment $segments root $segment_roots {
  set start [expr {[dict exists $taken $root] ? [dict get $taken $root] : 0}]
  set length [llength $segment]
  set flops [lrange [dict get $placed $root] $start [expr {$start + $length - 1}]]
  dict set taken $root [expr {$start + $length}]

  # a synchronizer's first stage (meta in ceq_sync) must not end a segment
  if {$length > 1 && [string match *meta* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  lappend new_segments $flops
}

# restitch
foreach flops $new_segments input $segment_inputs end $segment_ends {
  set previous $input
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_reorder::output_net $inst]
  }
  $end disconnect
  $end connect $previous
}

# The stitch named each chain's last net after its scan_out port. A net that keeps the name once the port has moved
# would be written into the netlist as the port itself, so it is renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {\[ _ \] {}} [$bterm getName]]_old_end"
  }
}

# buffers that served only an old scan hop
set removed 0
foreach inst [lreverse $scan_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
lassign [scan_reorder::shared_leaves $new_segments] shared_after hops

# the chain report in the form that the stitch wrote, each old position holding its new flop
set renamed {}
foreach segment $segments flops $new_segments {
  foreach old $segment new $flops {
    dict set renamed [$old getName] [$new getName]
  }
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
set listed 0
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $lines {
  set name [string trim $line]
  if {[dict exists $renamed $name]} {
    regexp {^\s*} $line indent
    set line $indent[dict get $renamed $name]
    incr listed
  }
  puts $file $line
}
close $file
if {$listed != [dict size $renamed]} {
  utl::error FLW 923 "The chain report lists $listed of [dict size $renamed] scan flops."
}
puts [format "scan reorder: %d flops in %d segments, hops within one clock leaf %d of %d before, %d after,\
  %d scan buffers removed" [dict size $renamed] [llength $segments] $shared_before $hops $shared_after $removed]

# A chain's last flop can also feed logic, and every port needs a buffer of its own, so each scan_out port that is
# not driven by a buffer alone gets one at its pin.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_bottom [[$block getCoreArea] yMin]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set cell [odb::dbInst_create $block $port_master scan_port_$port_buffers]
  set output [odb::dbNet_create $block scan_port_${port_buffers}_net]
  $bterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $bterm connect $output
  $cell setLocation [[$bterm getBBox] xMin] $core_bottom
  $cell setPlacementStatus PLACED
  incr port_buffers
}
puts "scan reorder: $port_buffers scan_out ports buffered"

# The scan inputs have a hold budget of 0 ps from the mean clock arrival, which the first flop of a chain misses by
# its lateness and the clock derates, and hold repair does not mend them. Each chain head that misses gets up to two
# delay cells, so that the floorplan check still finds the chain within three buffers of the port.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  utl::error FLW 924 "The scan input delays need the constraints read after the tree is built."
}
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delay_step 35.0
estimate_parasitics -placement
set delayed 0
set heads {}
foreach flops $new_segments buffers $head_buffers {
  if {$buffers < 0 || $buffers >= 3} {
    continue
  }
  set head [lindex $flops 0]
  foreach candidate [get_pins -of_objects [get_cells [$head getName]] -filter "direction==input"] {
    if {[string match */SI [get_full_name $candidate]]} {
      set pin $candidate
    }
  }
  set slack [get_property [find_timing_paths -to $pin -path_delay min -group_path_count 1] slack]
  set count [expr {min(2, 3 - $buffers, max(0, int(ceil(($margin - $slack) / $delay_step))))}]
  for {set index 0} {$index < $count} {incr index} {
    set si [$head findITerm SI]
    set net [$si getNet]
    set cell [odb::dbInst_create $block $delay_master scan_delay_$delayed]
    set output [odb::dbNet_create $block scan_delay_${delayed}_net]
    $si disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $si connect $output
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    incr delayed
  }
  lappend heads [list $pin $slack $count]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $heads {
  lassign $entry pin slack count
  set after [get_property [find_timing_paths -to $pin -path_delay min -group_path_count 1] slack]
  puts [format "scan reorder: %s hold slack %.1f ps, %d delay cells, then %.1f ps" [get_full_name $pin] $slack \
    $count $after]
}
