# usage: make check-floorplan (runs in the flow's environment on the placed database)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization of cells, taps and macros over the core, 52% within 2 points
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 52.0) > 2.0} {
  fail [format "utilization %.1f%%, not 52%% within 2 points" $utilization]
}

# SLVT at most a quarter of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    incr cells
    incr slvt [expr {$flavour eq "SL"}]
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > 25.0} {
  fail [format "SLVT is %.1f%% of the cells, over 25%%" $slvt_share]
}

# macros: weight RAMs stacked against the west and east edges at the north end, pins inward,
# covariance RAM between the stacks
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set weight_rams 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      incr weight_rams
      if {[$box xMax] < $centre} {
        set edge_gap [expr {[$box xMin] - [$core xMin]}]
        set wanted MY
      } else {
        set edge_gap [expr {[$core xMax] - [$box xMax]}]
        set wanted R0
      }
      if {$orient ne $wanted} {
        fail "$name is $orient, its pins face outward"
      }
      if {$edge_gap != 0} {
        fail "$name stands [um $edge_gap] um off its edge of the core"
      }
      if {[$box yMin] < [$core yMax] - 2 * [$box getDY] - [ord::microns_to_dbu 1.0]} {
        fail "$name is below the north stacks"
      }
    }
    fakeregfile_128x64 {
      if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [$box getDX]} {
        fail "$name is not between the weight RAM stacks"
      }
    }
    default {
      fail "$name is an unplanned macro"
    }
  }

  # keep-out around each macro
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      fail "[$cell getName] lies in the keep-out of $name"
    }
  }
}
if {$weight_rams != 4 || [llength $macros] != 5} {
  fail "[llength $macros] macros with $weight_rams weight RAMs, not 5 with 4"
}

# pins on the south edge, west to east in the order of the top's buses, the clock at the middle
set order {
  dist_take* dist_data* dist_sc* dist_prb* dist_dmrs dist_qpsk* dist_first_prb dist_last_prb dist_first_sym
  dist_layers* dist_beta* dist_tag core_rst_n scan_en test_mode scan_in* core_clk
  credit ret_valid ret_layer* ret_data* ret_first_prb ret_last_prb ret_first_sym ret_credit wt_done scan_out*
}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set previous [$die xMin]
set listed 0
foreach pattern $order {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
    incr listed
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$box yMin] != [$die yMin] || [$layer getDirection] ne "VERTICAL"} {
      fail "$name is not on the south edge on a vertical layer"
    }
    if {[$box xMin] <= $previous} {
      fail "$name is out of order"
    }
    set previous [$box xMin]
    if {$name eq "core_clk" && abs([$box xMin] - ([$die xMin] + [$die xMax]) / 2) > [ord::microns_to_dbu 1.0]} {
      fail "core_clk is not at the middle of the south edge"
    }
  }
}
if {$listed != [llength $names]} {
  fail "the pin order names $listed of [llength $names] ports"
}

# routing layers M1 to M6, supply straps included
set top_layer [[ord::get_db_tech] findLayer M6]
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "signal routing ends at $::env(MAX_ROUTING_LAYER), not M6"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "[$bterm getName] has a pin above M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "[$net getName] has a supply wire on [$layer getName]"
      }
    }
  }
}

# scan chains from scan_in[i] to scan_out[i], through buffers that repair may have added
proc next_stage {net} {
  set front [list $net]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set ahead {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend ahead [$output getNet]
            }
          }
        }
      }
    }
    set front $ahead
  }
  return {}
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [next_stage $net] kind object
    if {$kind eq "flop"} {
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    } else {
      fail "chain $chain breaks after $length flops"
      break
    }
    if {$length > 100000} {
      fail "chain $chain loops"
      break
    }
  }
  if {$last ne "" && [string match *meta* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  fail "8 chains hold $chained of $flops scan flops"
}

puts [format "utilization %.1f%%, SLVT %.1f%%, chain lengths %s" $utilization $slvt_share $lengths]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 911 "[llength $failures] floorplan and scan checks failed."
}
puts "PASS floorplan, pins, layers and scan chains"
