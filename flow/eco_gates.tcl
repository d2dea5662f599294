# Netlist change on a routed layout: new gates wired to the pins of named cells
#
# A change file (ROUTE_PATCH) lists gates with eco_gate and moves pins onto their outputs with
# eco_move. An input of a gate names either the net that a pin of the layout carries now (the
# pin's path, "instance/pin") or the output of a gate listed before it (its name). Each gate goes
# where the pins that it reads stand on average, and the detailed placement that follows makes it
# legal. Registers keep their names from synthesis, so a change file can name their pins.

set ::eco_gate_count 0

proc eco_iterm {path} {
  set block [ord::get_db_block]
  set slash [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $path"
  }
  return $iterm
}

proc eco_net {ref} {
  set block [ord::get_db_block]
  if {[string first / $ref] >= 0} {
    set net [[eco_iterm $ref] getNet]
    if {$net eq "NULL"} {
      error "eco: pin $ref has no net"
    }
    return $net
  }
  set net [$block findNet eco_net_$ref]
  if {$net eq "NULL"} {
    error "eco: no gate $ref listed before it is read"
  }
  return $net
}

proc eco_gate {name master inputs output} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_$name]
  set xs 0
  set ys 0
  set count 0
  foreach {pin ref} $inputs {
    set net [eco_net $ref]
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getOrigin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
        break
      }
    }
  }
  # A cell and a net of one name stop the netlist readers of sign-off, so the two differ.
  set out [odb::dbNet_create $block eco_net_$name]
  [$inst findITerm $output] connect $out
  if {$count} {
    $inst setLocation [expr {round($xs / double($count))}] [expr {round($ys / double($count))}]
  }
  $inst setPlacementStatus PLACED
  incr ::eco_gate_count
}

# Pins that move from their net to a gate's output; a dont_touch cell is lifted while it moves.
proc eco_move {pins name} {
  set net [eco_net $name]
  foreach path $pins {
    set iterm [eco_iterm $path]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

source $::env(ROUTE_PATCH)
puts "eco: $::eco_gate_count gates from $::env(ROUTE_PATCH)"
