# Bad input of the floorplan check: spoils the loaded partition in memory, never on disk. Each step breaks one
# target, and the check must fail on every one of them.
set block [ord::get_db_block]
set db [ord::get_db]

# every RVT and LVT cell swapped for its SLVT twin
foreach inst [$block getInsts] {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# a weight RAM of the west stack turned to face its edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# the first distributor pin moved to the east end of the south edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm "dist_take\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$die xMax] - 4 * $width}]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

# a pin on M7
set pin [lindex [[$block findBTerm wt_done] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M7] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

# the next scan input after a net, behind the buffers that repair may have put on the hop
proc scan_input_after {start} {
  set nets [list $start]
  while {[llength $nets]} {
    set ahead {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          lappend ahead [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $ahead
  }
  error "no scan input after net [$start getName]"
}

proc scan_input_at {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set flop 1} {1} {incr flop} {
    set input [scan_input_after $net]
    if {$flop == $position} {
      return $input
    }
    set net [[[$input getInst] findITerm QN] getNet]
  }
}

# chain 3 cut at its first flop and chain 6 at its 1000th
[scan_input_at 3 1] disconnect
[scan_input_at 6 1000] disconnect

# an inverter ahead of the 10th flop of chain 5
set input [scan_input_at 5 10]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] damage_inverter]
[$inverter findITerm A] connect [$input getNet]
set inverted [odb::dbNet_create $block damage_inverted]
[$inverter findITerm Y] connect $inverted
$input disconnect
$input connect $inverted

# the withdrawn shape read in
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
