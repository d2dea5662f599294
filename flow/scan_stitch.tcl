# Scan chains by location
#
# The flops are ordered along a snake through horizontal bands, the core clock's first and
# then the CSR clock's, and the order is cut into equal chains. A chain that passes from
# one clock to the other gets a lockup latch on the launching clock. SDFHx1 has QN only,
# so every flop inverts the shifted data.

set chain_count 12
set band_count 24
set platform_vt L

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[string map {\\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan: cannot trace the clock through [$driver getName]"
    }
    set net [$input getNet]
  }
}

# The bit-sliced registers are dont_touch against sizing: lifted while their pins are joined.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $domain {*}[centre $inst]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
}

# Snake order within each clock
set band_height [expr {$die_height / $band_count}]
set order {}
foreach domain {clk csr_clk} {
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach flop $flops {
      lassign $flop inst flop_domain x y
      if {$flop_domain eq $domain && int($y / $band_height) == $band} {
        lappend members $flop
      }
    }
    set members [lsort -real -index 2 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
}
if {[llength $order] != [llength $flops]} {
  error "scan: [expr {[llength $flops] - [llength $order]}] flops on neither clock"
}

# Chains
set total [llength $order]
# The order by place; the clock tree stage orders the chains again and writes scan_chains.txt.
set record [open $results/scan_chains_placed.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  for {set i $first} {$i <= $last} {incr i} {
    lassign [lindex $order $i] inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set source [lindex $previous 0]
      lassign [centre $source] lx ly
      set latch [new_cell DLLx1_ASAP7_75t_$platform_vt scan_lockup_$chain $lx $ly]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set net [new_net scan_lockup_q_$chain]
      [$latch findITerm Q] connect $net
      incr lockups
      puts $record "chain $chain lockup [$latch getName]"
    }
    [$inst findITerm SI] connect $net
    puts $record "chain $chain flop [$inst getName] $domain"
    set net [output_net $inst QN]
    set previous [list $inst $domain]
  }

  # The RTL ties the scan outputs low: the port leaves its tie net for a buffer after the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [new_net "scan_out\[$chain\]"]
  $scan_out connect $out_net
  lassign [centre [lindex $previous 0]] lx ly
  set buffer [new_cell BUFx2_ASAP7_75t_$platform_vt scan_out_buffer_$chain $lx $ly]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts $record "chain $chain length [expr {$last - $first + 1}]"
}
close $record

# Scan enable tree
#
# scan_en is held by case analysis in the functional mode, so repair leaves its net alone:
# leaf buffers drive 32 enables each in the snake order, and a second level drives them.
proc buffer_level {sinks group master prefix} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $group} {
    set members [lrange $sinks $first [expr {$first + $group - 1}]]
    set sx 0.0
    set sy 0.0
    foreach sink $members {
      lassign [centre [$sink getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set index [llength $drivers]
    set buffer [new_cell $master ${prefix}_$index [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    set net [new_net ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach sink $members {
      $sink disconnect
      $sink connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set enables [lmap flop $order {[lindex $flop 0] findITerm SE}]
set leaves [buffer_level $enables 32 BUFx4_ASAP7_75t_$platform_vt scan_enable_leaf]
set trunks [buffer_level $leaves 24 BUFx8_ASAP7_75t_$platform_vt scan_enable_trunk]
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach input $trunks {
  $input connect $scan_en_net
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
global_connect
puts "scan: $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] flops, $lockups lockup latches, [llength $leaves] enable buffers"
