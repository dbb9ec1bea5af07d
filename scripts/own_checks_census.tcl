source scripts/own_checks.tcl

set totals [census [check_input $::env(BLOCK) final.odb]]
set rows {}
dict for {key value} $totals {
  lappend rows [list $key $value]
}
write_rows $::env(RESULT) $rows
