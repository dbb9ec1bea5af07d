read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# skip one flop: its successor takes the skipped flop's scan input
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set flop [$block findInst $name]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$flop findITerm SI] getNet]]
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set skipped [$driver getInst]
  set bypass [[$skipped findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $bypass
  puts "break: [$flop getName] now shifts from [$bypass getName], past [$skipped getName]"
  write_db $::env(BROKEN_DATABASE)
  exit 0
}
error "no flop follows another on a chain"
