set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
load_stage $block_name floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $block_name"
}

# DFFHQN and SDFH both capture !D on QN with SE low, so D, CLK and QN keep their nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_QN]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # each flop shifts its own output until the chains are stitched after placement
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}
global_connect

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan: $swapped flops swapped to SDFH, $remaining plain flops left"
if {$remaining > 0} {
  error "plain flops left after the scan swap"
}

save_stage $block_name scan
