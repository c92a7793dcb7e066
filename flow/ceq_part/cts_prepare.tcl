# constants that synthesis left behind an inverter or buffer across a module boundary become tie cells
source [file join [file dirname [info script]] .. tie_fold.tcl]
fold_tied_inverters $::env(PART_TIE_CELLS) $::env(PART_TIE_SEPARATION)

# clock wires are estimated on M5, where the tree is routed, rather than at the platform's average of the layers
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well before the registers. Their clock pins
# are taken off the clock net here and join the register tree once it is built.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::memory_clock_pins $iterm
  }
}
foreach iterm $::memory_clock_pins {
  $iterm disconnect
}
if {![llength $::memory_clock_pins]} {
  utl::error FLW 910 "No memory clock pin on [$clock_net getName]."
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins held off the tree"

# The tree builder ends a branch once it has at most 15 pins, and a gated tree's 15 registers spread over 50 um
# read 70 to 100 ps of clock slew. With a fanout limit of 6 it divides once more, and the trial clock tree stage
# read 27 clock pins over 55 ps in place of 1,001. The limit is lifted again in flow/ceq_part/cts.tcl, before any
# repair.
set_max_fanout 6 [current_design]
