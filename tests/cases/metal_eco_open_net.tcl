# Bad edit for the metal-only stage: the driver of a logic net taken off it
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_disconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      puts "case: net [$net getName] left without its driver"
      return
    }
  }
}
