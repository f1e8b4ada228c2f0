# Picture of a level from its DEF, for runs/

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(LEVEL) eq "karshi_fru"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $::env(MORE_LEF)
}
read_def $::env(DEF)

# Routing layers are hidden, so the tiles, macros, channels and cells show
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution [expr {$height / 400.0}] {*}$options $::env(PNG)
