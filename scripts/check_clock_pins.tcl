# usage: make check-clock-pins (in the top's flow environment, on a database with a built tree: CHECK_STAGE is 4_cts
# or later; CHECK_DAMAGE names a script that spoils the loaded database on purpose)
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set limit 0.050

proc give_up {message} {
  puts "CHECK clock_pins_ceq_top missing max 0 FAIL ($message)"
  exit 1
}

if {![regexp {^([0-9])_} $stage -> step] || $step < 4} {
  give_up "$stage has no clock tree"
}
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
  give_up "no database $::env(RESULTS_DIR)/$stage.odb"
}
load_design $stage.odb $stage.sdc
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "damaging the database with $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set failed 0
proc check {name value relation limit {note ""}} {
  set pass [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
  puts [string trimright [format "CHECK %s %s %s %s %s %s" $name $value $relation $limit [expr {$pass ? "PASS" : "FAIL"}] $note]]
  if {!$pass} {
    incr ::failed
  }
}

# early and late arrival of core_clk's rising edge at a pin, by corner, in seconds
proc arrivals {pin} {
  set found {}
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> corner]} {
        dict lappend found $corner [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

# midway between the earliest and the latest arrival
proc mean_arrival {times} {
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# insertion delay inside the partition, from the clock tree arcs of its timing view, in seconds
proc view_insertion {corner} {
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)]} {
    give_up "no $key for corner $corner"
  }
  set view [lsearch -inline -glob $::env($key) *ceq_part_*.lib]
  if {$view eq "" || ![file readable $view]} {
    give_up "no partition view among $key"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(p|n)s"} $text -> unit]} {
    give_up "no time unit in $view"
  }
  set scale [expr {$unit eq "p" ? 1e-12 : 1e-9}]
  # the rising edge's table of each clock tree arc, line by line: Tcl takes a whole expression as greedy when its
  # first quantifier is, so one expression would run on to the file's last table
  set values {}
  set state none
  foreach line [split $text \n] {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line]} {
      set state arc
    } elseif {$state eq "arc" && [regexp {cell_rise\s*\(} $line]} {
      set state rise
    } elseif {$state eq "rise" && [regexp {values\s*\(([^)]*)\)} $line -> table]} {
      foreach number [regexp -all -inline {[-0-9.eE+]+} $table] {
        lappend values [expr {$number * $scale}]
      }
      set state none
    }
  }
  if {![llength $values]} {
    give_up "the partition view $view has no clock tree arcs"
  }
  return [mean_arrival $values]
}

set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  give_up "[llength $partitions] partitions, not 4"
}

# the top's own registers
set top_registers {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {![string match u_part* [get_full_name $pin]]} {
    lappend top_registers $pin
  }
}
if {![llength $top_registers]} {
  give_up "no register of the top on core_clk"
}
set top_mean {}
foreach pin $top_registers {
  dict for {corner times} [arrivals $pin] {
    dict lappend top_mean $corner [mean_arrival $times]
  }
}
if {![dict size $top_mean]} {
  give_up "core_clk is not propagated to the top's registers"
}

dict for {corner means} $top_mean {
  set top_arrival [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set inside [view_insertion $corner]
  puts [format "corner %s: top registers at %.3f ns on average, partition insertion %.3f ns from its view" $corner \
    [expr {$top_arrival * 1e9}] [expr {$inside * 1e9}]]
  set pins {}
  foreach partition $partitions {
    set found [arrivals [get_pins $partition/core_clk]]
    if {![dict exists $found $corner]} {
      give_up "no propagated core_clk at $partition/core_clk at corner $corner"
    }
    set arrival [mean_arrival [dict get $found $corner]]
    lappend pins $arrival
    puts [format "  %s/core_clk at %.3f ns, its registers at %.3f ns" $partition [expr {$arrival * 1e9}] \
      [expr {($arrival + $inside) * 1e9}]]
    check clock_balance_${partition}_$corner [format %.3f [expr {abs($arrival + $inside - $top_arrival) * 1e9}]] max $limit
  }
  set spread [expr {([tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]) * 1e9}]
  check clock_skew_partition_pins_$corner [format %.3f $spread] max $limit
}

if {$failed} {
  utl::error FLW 912 "$failed clock figures at the partition pins failed."
}
