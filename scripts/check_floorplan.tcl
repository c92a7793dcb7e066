# usage: make check-floorplan, make check-floorplan-top (in the flow's environment; CHECK_STAGE picks the database,
# 3_place by default, and CHECK_DAMAGE names a script that spoils the loaded database on purpose)
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]

# the global placement steps write no constraints of their own
load_design $stage.odb [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc"}]

set block [ord::get_db_block]
set design [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "damaging the database with $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

set failed 0
proc check {name value relation limit {note ""}} {
  set pass [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
  puts [string trimright [format "CHECK %s_%s %s %s %s %s %s" $name $::design $value $relation $limit \
    [expr {$pass ? "PASS" : "FAIL"}] $note]]
  if {!$pass} {
    incr ::failed
  }
}

# a count of faults, each of them listed under the figure
proc check_faults {name faults} {
  check $name [llength $faults] max 0
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# x of a macro's signal pins against its own centre: -1 when they face west, 1 when they face east
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count < $centre ? -1 : 1}]
}

# logic cells, without taps, fillers and decaps
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend cells $inst
    }
  }
  return $cells
}

# macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

# SLVT share of the level's own standard cells
set cells 0
set slvt 0
foreach inst [standard_cells $block] {
  incr cells
  incr slvt [string match *_SL [[$inst getMaster] getName]]
}
if {$cells == 0} {
  error "no standard cells in $design"
}
check slvt_share [format %.3f [expr {double($slvt) / $cells}]] max 0.25 "($slvt of $cells cells)"

# the withdrawn shape, as an instance or as a master of any library read
set withdrawn {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match *256x256* [$master getName]]} {
      lappend withdrawn "master [$master getName] in [$library getName]"
    }
  }
}
check_faults withdrawn_shape $withdrawn

# pins on the south edge, west to east in the order given, on vertical layers
proc check_pin_order {order} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  set previous [$::die xMin]
  set listed {}
  set off_edge {}
  set out_of_order {}
  foreach pattern $order {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      lappend listed $name
      set pins [[$::block findBTerm $name] getBPins]
      if {![llength $pins]} {
        lappend off_edge "$name has no pin"
        continue
      }
      set box [[lindex $pins 0] getBBox]
      set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
      if {[$box yMin] != [$::die yMin] || [$layer getDirection] ne "VERTICAL"} {
        lappend off_edge "$name at ([um [$box xMin]], [um [$box yMin]]) on [$layer getName]"
      }
      if {[$box xMin] <= $previous} {
        lappend out_of_order "$name at x [um [$box xMin]] is not east of its predecessor at [um $previous]"
      }
      set previous [$box xMin]
    }
  }
  set unlisted {}
  foreach name $names {
    if {$name ni $listed} {
      lappend unlisted $name
    }
  }
  check_faults pins_off_south_edge $off_edge
  check_faults pins_out_of_order $out_of_order
  check_faults pins_unlisted $unlisted
}

# highest routing layer of signal pins and wires, and layers of supply straps
proc check_layers {signal_top supply_layers} {
  set signal_limit [layer_level $signal_top]
  set highest 0
  set highest_net ""
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $highest} {
          set highest $level
          set highest_net "pin [$bterm getName]"
        }
      }
    }
  }
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed

    # dbWire has no list of shapes in Tcl, so the wire is decoded
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_net "net [$net getName]"
      }
    }
  }

  # before detailed routing, the global route's guides stand in for wires
  set routing "$routed nets routed"
  set guided 0
  if {$routed == 0} {
    foreach net [$::block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set guides [$net getGuides]
      if {[llength $guides]} {
        incr guided
      }
      foreach guide $guides {
        set level [[$guide getLayer] getRoutingLevel]
        if {$level > $highest} {
          set highest $level
          set highest_net "guide of net [$net getName]"
        }
      }
    }
    set routing "no net routed, $guided nets with guides"
  }
  check signal_layer_top $highest max $signal_limit "($highest_net; $routing)"

  # a routed stage must show its routing, or the layer limit would be judged on the pins alone
  if {[string match 5_1_* $::stage]} {
    check routed_nets $guided min 1 "(nets with global route guides in $::stage)"
  } elseif {[regexp {^[56]_} $::stage]} {
    check routed_nets $routed min 1 "(nets with wires in $::stage)"
  }
  check routing_layer_setting [layer_level $::env(MAX_ROUTING_LAYER)] max $signal_limit "($::env(MAX_ROUTING_LAYER))"

  # supply straps only on the listed layers, and no signal net among special wires
  set strays {}
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {!$supply} {
          lappend strays "signal net [$net getName] has a special wire on [$layer getName]"
        } elseif {[$layer getName] ni $supply_layers} {
          dict set strays_by_layer [$net getName] [$layer getName] 1
        }
      }
    }
  }
  if {[info exists strays_by_layer]} {
    dict for {net layers} $strays_by_layer {
      lappend strays "$net has straps on [dict keys $layers]"
    }
  }
  check_faults supply_off_layers $strays
}

# The scan element after a net: a flop's SI, a hardened block's scan input or a scan output port, reached through
# any number of buffers, inverters and lockup latches, with the count of each. Repair may put long buffer chains on
# a hop. A hop that ends anywhere else, or forks to two elements, gives {none reason}.
proc next_stage {net} {
  set found {}
  set ends {}
  set front [list [list $net 0 0 0]]
  set seen [dict create $net 1]
  while {[llength $front]} {
    set ahead {}
    foreach entry $front {
      lassign $entry net inverters buffers latches
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverters $buffers $latches]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst $inverters $buffers $latches]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list partition $iterm $inverters $buffers $latches]
        } elseif {[regexp {^D[LH]L} $master] && $pin eq "D"} {
          set output [list [$inst findITerm Q] $inverters $buffers [expr {$latches + 1}]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [list [$inst findITerm Y] $inverters [expr {$buffers + 1}] $latches]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set output [list [$inst findITerm Y] [expr {$inverters + 1}] $buffers $latches]
        }
        if {$output eq ""} {
          continue
        }
        set next [[lindex $output 0] getNet]
        if {$next eq "NULL"} {
          lappend ends "[$inst getName] ($master) has no output net"
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend ahead [lreplace $output 0 0 $next]
        }
      }
    }
    set front $ahead
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  if {[llength $found] > 1} {
    set names {}
    foreach element $found {
      lassign $element kind object
      switch $kind {
        port {lappend names $object}
        flop {lappend names [$object getName]}
        default {lappend names [[$object getInst] getName]}
      }
    }
    return [list none "net [$net getName] leads to [llength $found] scan elements ([join [lrange $names 0 3] {, }])"]
  }
  return [list none [join [concat [list "net [$net getName] leads to no scan element"] $ends] {, }]]
}

# at the top a chain runs through the top's own segment and then through each partition in turn
proc check_chains {partitions} {
  set broken {}
  set inverting {}
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set passed {}
    set buffers 0
    set longest 0
    set latches 0
    while {1} {
      if {$net eq "NULL"} {
        lappend broken "chain $chain has no net after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        break
      }
      lassign [next_stage $net] kind object hop_inverters hop_buffers hop_latches
      if {$kind ne "none"} {
        incr buffers $hop_buffers
        set longest [expr {max($longest, $hop_buffers)}]
        incr latches $hop_latches
        if {$hop_inverters % 2} {
          set from [expr {$last eq "" ? "the chain's input" : [$last getName]}]
          lappend inverting "chain $chain inverts on the hop after $from ($hop_inverters inverters)"
        }
      }
      if {$kind eq "flop"} {
        incr length
        set last $object
        set net [[$object findITerm QN] getNet]
      } elseif {$kind eq "partition"} {
        set inst [$object getInst]
        if {[[$object getMTerm] getName] ne "scan_in\[$chain\]"} {
          lappend broken "chain $chain enters [$inst getName] at [[$object getMTerm] getName]"
          break
        }
        if {[llength $passed] == 0 && $length == 0 && [llength $partitions]} {
          lappend broken "chain $chain has no flop of the top ahead of [$inst getName]"
        }
        lappend passed [$inst getName]
        set last ""
        set output [$inst findITerm "scan_out\[$chain\]"]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      } elseif {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend broken "chain $chain ends at $object"
        }
        break
      } else {
        lappend broken "chain $chain breaks after $length flops and partitions {$passed}: $object"
        break
      }
      if {$length > 100000} {
        lappend broken "chain $chain loops"
        break
      }
    }
    if {$passed ne $partitions} {
      lappend broken "chain $chain passes partitions {$passed}, not {$partitions}"
    }
    if {$last ne "" && [string match *meta* [$last getName]]} {
      lappend broken "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops, $buffers buffers (at most $longest on a hop), $latches lockup latches"
    lappend lengths $length
    incr chained $length
  }
  set flops 0
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  puts "own flops in each chain: $lengths"
  check_faults scan_chains_broken $broken

  # Every stage must invert once, from QN, as the chain report and the scan flush take it, so an odd number of
  # inverters on a hop fails.
  check_faults scan_hops_inverted $inverting
  check scan_flops_unchained [expr {$flops - $chained}] max 0 "($chained of $flops scan flops of the level in 8 chains)"
}

switch $design {
  ceq_part {
    # utilization of cells, taps and macros over the core, 52% within 2 points; filler cells are no cells here
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller]} {
        continue
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    check utilization_off_target [format %.3f [expr {abs($utilization - 0.52)}]] max 0.02 \
      [format "(%.1f%% against 52%%)" [expr {100.0 * $utilization}]]

    # weight RAMs stacked against the west and east edges at the north end, a row halo apart, pins inward,
    # covariance RAM between the stacks
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set misplaced {}
    set facing_out {}
    set weight_rams [expr {[dict exists $macros fakeram_256x64] ? [dict get $macros fakeram_256x64] : {}}]
    set covariance_rams [expr {[dict exists $macros fakeregfile_128x64] ? [dict get $macros fakeregfile_128x64] : {}}]
    foreach inst $weight_rams {
      set box [$inst getBBox]
      if {[$box xMax] < $centre} {
        set edge_gap [expr {[$box xMin] - [$core xMin]}]
        set inward 1
      } else {
        set edge_gap [expr {[$core xMax] - [$box xMax]}]
        set inward -1
      }
      if {[pin_side $inst] != $inward} {
        lappend facing_out "[$inst getName] ([$inst getOrient]) has its pins toward its edge"
      }
      if {$edge_gap != 0} {
        lappend misplaced "[$inst getName] stands [um $edge_gap] um off its edge of the core"
      }
      if {[$box yMin] < [$core yMax] - 2 * [$box getDY] - [ord::microns_to_dbu 3.0]} {
        lappend misplaced "[$inst getName] is below the north stacks"
      }
    }
    foreach inst $covariance_rams {
      set box [$inst getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [$box getDX]} {
        lappend misplaced "[$inst getName] is not between the weight RAM stacks"
      }
    }
    dict for {master insts} $macros {
      if {$master ni {fakeram_256x64 fakeregfile_128x64}} {
        lappend misplaced "[llength $insts] unplanned macros $master"
      }
    }
    if {[llength $weight_rams] != 4 || [llength $covariance_rams] != 1} {
      lappend misplaced "[llength $weight_rams] weight RAMs and [llength $covariance_rams] covariance RAMs, not 4 and 1"
    }
    check_faults macros_misplaced $misplaced
    check_faults macro_pins_facing_out $facing_out

    # keep-out around each macro
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
    set intruders {}
    foreach inst [concat $weight_rams $covariance_rams] {
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - $halo_x}]
      set y1 [expr {[$box yMin] - $halo_y}]
      set x2 [expr {[$box xMax] + $halo_x}]
      set y2 [expr {[$box yMax] + $halo_y}]
      foreach cell [standard_cells $block] {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
          lappend intruders "[$cell getName] lies in the keep-out of [$inst getName]"
        }
      }
    }
    check_faults keepout_intrusions $intruders

    # pins in the order of the top's buses, the clock at the middle
    check_pin_order {
      dist_take* dist_data* dist_sc* dist_prb* dist_dmrs dist_qpsk* dist_first_prb dist_last_prb dist_first_sym
      dist_layers* dist_beta* dist_tag core_rst_n scan_en test_mode scan_in* core_clk
      credit ret_valid ret_layer* ret_data* ret_first_prb ret_last_prb ret_first_sym ret_credit wt_done scan_out*
    }
    set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set clock_offset [expr {abs([$clock_box xMin] - ([$die xMin] + [$die xMax]) / 2)}]
    check clock_pin_off_centre [um $clock_offset] max 1.0

    # M1 to M6, supply straps included
    check_layers M6 {M1 M2 M3 M4 M5 M6}
    check_chains {}
  }

  ceq_top {
    # 2:1 outline with its long edge south
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check outline_off_target [format %.3f [expr {abs($ratio - 2.0)}]] max 0.01 "([um [$die dx]] x [um [$die dy]] um)"

    # partitions in one row along the north edge, u_part0 at the west, all in R0
    set misplaced {}
    set partitions [expr {[dict exists $macros ceq_part] ? [dict get $macros ceq_part] : {}}]
    set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
    set index 0
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$inst getName] ne "u_part$index"} {
        lappend misplaced "[$inst getName] is partition $index from the west"
      }
      if {[$inst getOrient] ne "R0"} {
        lappend misplaced "[$inst getName] is [$inst getOrient]"
      }
      if {abs([$box yMax] - [$core yMax]) > [ord::microns_to_dbu 0.5]} {
        lappend misplaced "[$inst getName] ends [um [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
      }
      incr index
    }
    if {[llength $partitions] != 4} {
      lappend misplaced "[llength $partitions] partitions, not 4"
    }

    # channels between neighbouring partitions
    set widest 0
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set widest [expr {max($widest, [[$east getBBox] xMin] - [[$west getBBox] xMax])}]
    }
    check partition_channel_widest [um $widest] max 12.0

    # reorder RAMs in two stacks of two at the east end, pins facing the channel between the stacks
    set facing_out {}
    set rams [expr {[dict exists $macros fakeram_256x128] ? [dict get $macros fakeram_256x128] : {}}]
    set stacks {}
    foreach inst $rams {
      dict lappend stacks [[$inst getBBox] xMin] $inst
    }
    if {[llength $rams] != 4 || [dict size $stacks] != 2} {
      lappend misplaced "[llength $rams] reorder RAMs in [dict size $stacks] columns, not 4 in 2"
    } else {
      lassign [lsort -integer [dict keys $stacks]] west_x east_x
      foreach {stack_x inward} [list $west_x 1 $east_x -1] {
        foreach inst [dict get $stacks $stack_x] {
          if {[pin_side $inst] != $inward} {
            lappend facing_out "[$inst getName] ([$inst getOrient]) has its pins away from the central channel"
          }
        }
      }
      set partition_east [expr {[llength $partitions] ? [[[lindex $partitions end] getBBox] xMax] : 0}]
      if {$west_x < $partition_east} {
        lappend misplaced "the reorder RAM column starts west of the last partition"
      }
    }
    dict for {master insts} $macros {
      if {$master ni {ceq_part fakeram_256x128}} {
        lappend misplaced "[llength $insts] unplanned macros $master"
      }
    }
    check_faults macros_misplaced $misplaced
    check_faults macro_pins_facing_out $facing_out

    # the partition's own pins all on its south edge
    set off_edge {}
    set master [[lindex $partitions 0] getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box yMin] != 0} {
            lappend off_edge "[$mterm getName] at y [um [$box yMin]] of the partition"
          }
        }
      }
    }
    check_faults partition_pins_off_south_edge $off_edge

    # the pin table of the architecture, west to east
    check_pin_order {
      cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
      scan_en test_mode scan_in* scan_out*
      core_rst_n core_clk
      in_valid in_ready in_sym in_slot in_data*
      out_valid out_ready out_sym out_slot out_data* out_noise_var*
    }

    # signals on M1 to M7, M8 and M9 for power only, and the mesh on both
    check_layers M7 {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set mesh {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
            dict set mesh "[$net getName] [$layer getName]" 1
          }
        }
      }
    }
    check power_mesh_layers [dict size $mesh] min 4 "([lsort [dict keys $mesh]])"
    check_chains {u_part0 u_part1 u_part2 u_part3}
  }

  default {
    error "no floorplan targets for $design"
  }
}

if {$failed} {
  utl::error FLW 911 "$failed floorplan and scan figures failed."
}
puts "PASS floorplan, pins, layers and scan chains of $design"
