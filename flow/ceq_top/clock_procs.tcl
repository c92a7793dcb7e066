# procedures of the clock balance and its report

# latest arrival of the rising clock edge at an instance's pin, at the slow corner unless told, in ps
proc clock_arrival {inst pin_name {corner slow}} {
  set name [$inst getName]
  if {![dict exists $::timing_cells $name]} {
    dict set ::timing_cells $name [get_cells $name]
  }
  set pin [[dict get $::timing_cells $name] find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# the clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
      return ""
    }
    set net [[clock_input $driver] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# register clock pins below a net, through buffers
proc register_clocks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found {*}[register_clocks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# the tap above a net, or "" for a net outside the register trunk
proc tap_of {net} {
  set start $net
  set path {}
  while {$net ne "NULL"} {
    if {[dict exists $::tap_cache $net]} {
      set tap [dict get $::tap_cache $net]
      break
    }
    if {[dict exists $::tap_nets $net]} {
      set tap [dict get $::tap_nets $net]
      break
    }
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
      set tap ""
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if {$net eq "NULL"} {
    set tap ""
  }
  foreach visited $path {
    dict set ::tap_cache $visited $tap
  }
  return $tap
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# COUNT buffers between an input pin and its net, placed at the pin's instance
proc delay_ahead {iterm count} {
  if {$count < 1} {
    return
  }
  set net [$iterm getNet]
  $iterm disconnect
  set name clock_delay_$::clock_delays
  set output [odb::dbNet_create $::clock_block ${name}_net]
  $output setSigType CLOCK
  $iterm connect $output
  delay_ahead_net $net $output [$iterm getInst] $count
}

# a chain of COUNT buffers from net FROM to net TO, at the location of INST
proc delay_ahead_net {from to inst count} {
  lassign [$inst getLocation] x y
  set net $from
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_$::clock_delays
    incr ::clock_delays
    set buffer [odb::dbInst_create $::clock_block $::clock_master $name]
    if {$index == $count - 1} {
      set output $to
    } else {
      set output [odb::dbNet_create $::clock_block ${name}_chain]
      $output setSigType CLOCK
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
}

# the group whose delay sets a register's clock: the nearest gate above it, or else its tap
proc group_of {net} {
  set path {}
  set group ""
  while {$net ne "NULL"} {
    if {[dict exists $::group_cache $net]} {
      set group [dict get $::group_cache $net]
      break
    }
    if {[dict exists $::tap_nets $net]} {
      set group [list tap [dict get $::tap_nets $net]]
      break
    }
    lappend path $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[tap_of [[$driver findITerm CLK] getNet]] ne ""} {
        set group [list gate [$driver getName]]
      }
      break
    }
    set net [[clock_input $driver] getNet]
  }
  foreach visited $path {
    dict set ::group_cache $visited $group
  }
  return $group
}

# mean arrival of the registers of each group
proc group_means {} {
  set arrivals {}
  foreach inst [$::clock_block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set group [group_of [[$inst findITerm CLK] getNet]]
    if {$group eq ""} {
      continue
    }
    set arrival [clock_arrival $inst CLK]
    if {$arrival ne ""} {
      dict lappend arrivals $group $arrival
    }
  }
  return [dict map {group values} $arrivals { mean $values }]
}

# COUNT buffers between an output pin and its net, placed at the pin's instance
proc delay_after {iterm count} {
  if {$count < 1} {
    return
  }
  set net [$iterm getNet]
  $iterm disconnect
  set name clock_delay_$::clock_delays
  set output [odb::dbNet_create $::clock_block ${name}_net]
  $output setSigType CLOCK
  $iterm connect $output
  delay_ahead_net $output $net [$iterm getInst] $count
}

# top registers behind a pin, through at most three cells of logic
proc registers_before {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    return {}
  }
  if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
    return [list $driver]
  }
  set found {}
  if {$depth < 3} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend found {*}[registers_before [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# the ungated nets above a register's clock net, nearest first, ending at the clock port's net
proc ungated_above {net} {
  set nets {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [clock_input $driver] eq "NULL"} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set nets {}
    } else {
      lappend nets $net
    }
    set net [[clock_input $driver] getNet]
  }
  return $nets
}

set ::clock_block [ord::get_db_block]
set ::clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::timing_cells {}
foreach cell [get_cells -hierarchical *] {
  dict set ::timing_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
# A tap buffer that the tree builder cloned drives a tap of its own, which takes its own delay.
set tap_buffers {}
dict for {tap net} $::clock_taps {
  dict set tap_buffers [[driver_of $net] getName] $tap
}
foreach inst [$::clock_block getInsts] {
  if {[regexp {^clone_(\d+)_(.*)$} [$inst getName] -> number original] && [dict exists $tap_buffers $original]} {
    dict set ::clock_taps "[dict get $tap_buffers $original] clone $number" [[$inst findITerm Y] getNet]
  }
}
set ::tap_nets {}
dict for {tap net} $::clock_taps {
  if {![string match u_part* $tap]} {
    dict set ::tap_nets $net $tap
  }
}
set ::tap_cache {}
set ::group_cache {}
if {![info exists ::clock_delays]} {
  set ::clock_delays 0
}
