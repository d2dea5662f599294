# Unrouted signal nets and supply connections of the final layout, for the CI gate

source [file join [file dirname [info script]] setup.tcl]
read_db $results/6_final.odb
set block [ord::get_db_block]

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Every supply pin must reach the grid; the check stops the script where one does not.
check_power_grid -net VDD
check_power_grid -net VSS

set summary [open $results/6_final_gate.txt w]
puts $summary "unrouted_nets $unrouted"
puts $summary "supplies_connected 1"
close $summary
