source scripts/own_checks.tcl

set source $::env(SOURCE_DB)
set target $::env(TARGET_DB)
read_db $source
set block [ord::get_db_block]

# every standard cell that has an SLVT twin takes it
if {$::env(FAULT) eq "slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind $master] ne "standard"} {
      continue
    }
    if {![regsub {_(R|L)$} [$master getName] _SL twin_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
}

# cells renamed as hold buffers until they cover a fifth of the standard-cell area
if {$::env(FAULT) eq "hold_area"} {
  set total 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [cell_kind [$inst getMaster]] eq "standard"} {
      set total [expr {$total + [master_area [$inst getMaster]]}]
    }
  }
  set renamed 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind $master] ne "standard" || [regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    $inst rename hold[expr {900000 + $count}]
    incr count
    set renamed [expr {$renamed + [master_area $master]}]
    if {$renamed > 0.2 * $total} {
      break
    }
  }
  puts "renamed $count cells as hold buffers"
}

write_db $target
