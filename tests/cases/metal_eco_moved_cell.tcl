# Bad edit for the metal-only stage: one logic cell moved by a site
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match FILLER* [[$inst getMaster] getName]]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [ord::microns_to_dbu 0.054]}] $y
puts "case: [$inst getName] moved by 0.054 um"
