# usage: make check-flat-timing, which runs sta -no_init -exit scripts/flat_timing.tcl from the project's root
# with the FLAT_* variables set, one corner and one mode a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set suffix ${mode}_$corner
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.050}]

proc check {name value relation limit} {
  set pass [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
  puts [format "CHECK %s %s %s %s %s" $name $value $relation $limit [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}

proc give_up {what message} {
  puts "CHECK flat_${what}_$::suffix missing max 0 FAIL ($message)"
  exit 1
}

# inputs, each of which must exist
foreach variable {FLAT_TOP FLAT_NETLISTS FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_PARTITIONS FLAT_LIBS FLAT_SDC} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    give_up inputs "$variable is not set"
  }
}
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    give_up inputs "no file $file"
  }
}
foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)] {
  if {![file readable $file]} {
    give_up spef "no SPEF $file"
  }
}

# design, linked across the levels
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
  give_up link "$::env(FLAT_TOP) does not link"
}
set partitions $::env(FLAT_PARTITIONS)
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    give_up link "no instance $partition"
  }
}

# parasitics: the top's, and the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# the mode's constraints, with the tree taken as built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

puts "flat timing of $::env(FLAT_TOP) with [llength $partitions] partitions, mode $mode, corner $corner"

# parasitics on every driver that has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  give_up spef "unparsed annotation report: [string range $annotation 0 200]"
}
set drivers [lmap line [split [string trimright $listed \n] \n] { string trim $line }]
if {[llength $drivers] != $count} {
  give_up spef "the annotation report lists [llength $drivers] of its $count unannotated drivers"
}

# A clock tree's dummy loads and unread input ports drive nothing, so no SPEF has a net for them and no delay
# needs one. Only the drivers that reach a load count.
set unloaded 0
set unannotated {}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    give_up spef "no pin $name, which the annotation report names"
  }
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      set loaded 1
    }
  }
  $connected finish
  if {$loaded} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "$unloaded drivers without parasitics drive no load"
if {[llength $unannotated]} {
  puts "loaded drivers without parasitics: [lrange $unannotated 0 19]"
}
# a net that crosses a partition's edge is split between two SPEF files, so partial annotation is only reported
puts "$partial drivers partially annotated"
set result [check flat_unannotated_nets_$suffix [llength $unannotated] max 0]

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set problems 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> count]} {
    incr problems $count
  }
}
if {$problems == 0 && [string trim $setup_report] ne ""} {
  puts $setup_report
  give_up constraints "unparsed check_setup report"
}
if {$problems} {
  puts [string range $setup_report 0 2000]
}
set result [expr {[check flat_unconstrained_$suffix $problems max 0] && $result}]

# setup and hold, from seconds to ns
foreach {side kind} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set result [expr {[check flat_${kind}_wns_$suffix [format %.3f $worst] min 0] && $result}]
  set result [expr {[check flat_${kind}_tns_$suffix [format %.3f $total] min 0] && $result}]
}

# Skew on boundary paths: the worst path to every endpoint through a partition's data pins, setup and hold,
# whose launch or capture register lies on the other side of that pin.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[sta::is_clock [sta::get_pin_error pin $pin]] || [get_full_name $pin] in [get_full_name [get_pins -quiet $partition/*clk*]]} {
      continue
    }
    lappend boundary $pin
  }
}

# A register's clock latency is taken midway between its early and late arrival, as the port budgets take it.
# OpenSTA's skew of a path end is not used: it counts the clock uncertainty in, and on a hold check it subtracts
# the reconvergence credit where it should add it.
proc latency {pin transition clock} {
  set key [list [get_full_name $pin] $transition $clock]
  if {[info exists ::latencies($key)]} {
    return $::latencies($key)
  }
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] && $name eq $clock} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    give_up boundary "no propagated $clock at [get_full_name $pin]"
  }
  set ::latencies($key) [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  return $::latencies($key)
}

# the clock pin and active edge that launch a path from a register's output
proc launch_clock {start} {
  set edges [[lindex [$start vertices] 0] in_edge_iterator]
  set found {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [list [$edge from_pin] [[lindex [$edge timing_arcs] 0] from_edge_name]]
    }
  }
  $edges finish
  if {$found eq ""} {
    give_up boundary "no clock launches [get_full_name $start]"
  }
  return $found
}

set skew -1.0
set worst_path ""
set paths 0
foreach side {max min} {
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained] || ![$path_end is_check]} {
      continue
    }
    set start [get_property $path_end startpoint]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[$start is_top_level_port] || [get_ports -quiet $end] ne ""} {
      continue
    }
    set launch_side [lsearch -inline -glob $partitions [lindex [split [get_full_name $start] /] 0]]
    set capture_side [lsearch -inline -glob $partitions [lindex [split $end /] 0]]
    if {$launch_side eq $capture_side} {
      continue
    }
    incr paths
    set capture_path [$path_end target_clk_path]
    if {![regexp {^\S+ \S+ ([v^])} [$capture_path tag] -> mark]} {
      give_up boundary "unparsed clock tag [$capture_path tag] at $end"
    }
    set capture [latency [$capture_path pin] [expr {$mark eq "^" ? "rise" : "fall"}] [get_full_name [$path_end target_clk]]]
    set launch [latency {*}[launch_clock $start] [get_full_name [get_property $path_end startpoint_clock]]]
    set path_skew [expr {abs($capture - $launch) * 1e9}]
    if {$path_skew > $skew} {
      set skew $path_skew
      set worst_path [format "%s to %s (%s), clocked at %.3f and %.3f ns" [get_full_name $start] $end $side \
        [expr {$launch * 1e9}] [expr {$capture * 1e9}]]
    }
  }
}
if {$paths == 0} {
  give_up boundary "no register-to-register path crosses a partition's pins"
}
puts [format "%d boundary paths, worst skew %.3f ns on %s" $paths $skew $worst_path]
set result [expr {[check flat_boundary_skew_$suffix [format %.3f $skew] max $skew_limit] && $result}]

exit [expr {!$result}]
