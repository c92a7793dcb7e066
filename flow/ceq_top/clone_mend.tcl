# The tree builder clones clock gates whose registers lie far apart (clone_N_ with the original's name) and can
# leave a clone's inputs unconnected: in top route-7, 3 of the 7 clones of the reorder buffer's hold gates came out
# with no clock, so their 96 registers had none. Each input of a clone that has no net takes the net of the same
# pin of its original, which is what the clone stands for. An original that is gone, or one whose pin has no net
# either, stops the stage.
proc mend_clones {} {
  set block [ord::get_db_block]
  set mended 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
      continue
    }
    incr clones
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
      error "gate clones: [$inst getName] has no original $original_name"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [[$original findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "gate clones: neither [$inst getName] nor its original has a net on $pin"
      }
      $iterm connect $net
      puts "gate clones: [$inst getName]/$pin connected to [$net getName]"
      incr mended
    }
  }
  puts "gate clones: $clones clones, $mended inputs connected"
}
mend_clones
