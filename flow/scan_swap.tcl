# Scan flops: every flop becomes its scan twin, SE on scan_en, SI open
# until the chains are stitched after the first global placement

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Twin masters: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN, same drive, same Vt
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

save_stage
