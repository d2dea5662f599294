# Metal-only ECO: rewire spare cells of the final database

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Spare groups: each group's origin is the lowest x and y of its cells' origins.
array set group_x {}
array set group_y {}
array set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]
      && ![regexp {^(spare_g\d+)_(tielo)$} [$inst getName] -> group kind]} {
    continue
  }
  lassign [$inst getOrigin] x y
  if {![info exists group_x($group)] || $x < $group_x($group)} {
    set group_x($group) $x
  }
  if {![info exists group_y($group)] || $y < $group_y($group)} {
    set group_y($group) $y
  }
  lappend free($group,$kind) [$inst getName]
}
if {[array size group_x] == 0} {
  error "eco: the database holds no spare cells"
}
foreach key [array names free] {
  set free($key) [lsort -dictionary $free($key)]
}

proc find_iterm {path} {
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

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getOrigin] x y
  }
  return [list $x $y]
}

# nearest group to a point that still has a free cell of a kind
proc nearest_group {kind x y} {
  set best ""
  set best_distance 0
  foreach group [lsort [array names ::group_x]] {
    if {![info exists ::free($group,$kind)] || [llength $::free($group,$kind)] == 0} {
      continue
    }
    set distance [expr {abs($::group_x($group) - $x) + abs($::group_y($group) - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left"
  }
  return $best
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# move a pin to a net; the database refuses it on a dont_touch cell or net
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      set held($other) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach other [array names held] {
    $other setDoNotTouch $held($other)
  }
  $inst setDoNotTouch $guarded
}

set used {}
set gate_of {}
proc eco_gate {output kind inputs loads} {
  set block [ord::get_db_block]
  set net [find_or_create_net $output]

  # The group nearest to the first load, a pin or a gate of this patch
  if {[llength $loads]} {
    lassign [iterm_location [find_iterm [lindex $loads 0]]] x y
  } else {
    set load ""
    foreach entry $::gate_of {
      lassign $entry name pins
      if {[lsearch -exact $pins $output] >= 0} {
        set load $name
      }
    }
    if {$load eq ""} {
      error "eco: $output drives nothing"
    }
    lassign [[$block findInst $load] getOrigin] x y
  }
  set group [nearest_group $kind $x $y]
  set name [lindex $::free($group,$kind) 0]
  set ::free($group,$kind) [lrange $::free($group,$kind) 1 end]
  set inst [$block findInst $name]
  puts [format "eco: %-20s %-6s %s (load at %.3f %.3f um)" $output $kind $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend ::used [list $name $output]
  lappend ::gate_of [list $name [dict values $inputs]]

  foreach {pin input} $inputs {
    reconnect [$inst findITerm $pin] [find_or_create_net $input]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm $net
    }
  }
  foreach load $loads {
    reconnect [find_iterm $load] $net
  }
}

proc eco_tie {loads} {
  set block [ord::get_db_block]
  lassign [iterm_location [find_iterm [lindex $loads 0]]] x y
  set group [nearest_group tielo $x $y]
  set net [$block findNet ${group}_tie]
  if {$net eq "NULL"} {
    error "eco: no net ${group}_tie"
  }
  puts [format "eco: %-20s tie    %s" [$net getName] [lindex $loads 0]]
  foreach load $loads {
    reconnect [find_iterm $load] $net
  }
}

source $::env(ECO_CHANGES)

# No pin may be left open: every input of a taken cell is driven, and every new net has a driver
# and a load.
foreach entry $used {
  lassign $entry name output
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is open"
    }
  }
  set net [$block findNet $output]
  if {[llength [$net getITerms]] < 2} {
    error "eco: $output has no load"
  }
}

# The touched nets lose their wiring and are routed again in a session of their own.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $results/eco_nets.txt w]
puts $list [join [lsort $touched] \n]
close $list
set list [open $results/eco_cells.txt w]
foreach entry $used {
  puts $list [join $entry \t]
}
close $list
puts "eco: [llength $used] spare cells taken, [llength $touched] nets to route"

write_db $results/eco_edit.odb
write_def $results/eco_edit.def
