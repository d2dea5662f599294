# Scan flops
#
# Every flop becomes the scan flop of the same drive and threshold voltage. The two cells
# differ in pin count, so each flop is rebuilt under its own name rather than swapped in
# place. D, CLK and QN keep their nets; SI and SE stay open until the chains are stitched
# after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && $pin in {D CLK QN}} {
      $iterm disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
