# Hold buffers by where they sit and by threshold voltage

proc hold_buffer_chain_driver {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none"}]
    }
    # through the hold chain and the buffers ahead of it, port buffers among them
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "cell:[[$inst getMaster] getName]"
    }
  }
}

proc hold_buffer_chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending $load
      } elseif {[[$load getMaster] isBlock]} {
        lappend loads bank
      } else {
        lappend loads "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

proc hold_buffer_class {inst} {
  set driver [hold_buffer_chain_driver $inst]
  set loads [hold_buffer_chain_loads $inst]
  if {"bank" in $loads} {
    return bank_pins
  }
  if {$driver eq "cell:$::env(BANK_MACRO)"} {
    return bank_outputs
  }
  if {[string match port:psum_* $driver]} {
    return psum_inputs
  }
  if {[string match port:scan_in* $driver] || [lsearch -glob $loads */SI] >= 0 || [lsearch -glob $loads port:scan_out*] >= 0
      || [lsearch -glob $loads DLL*] >= 0} {
    return scan_paths
  }
  if {[string match port:* $driver]} {
    return other_inputs
  }
  if {[lsearch -glob $loads port:*] >= 0} {
    return outputs
  }
  # a chain on a path between the two clocks, by its earliest path
  set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
      return clock_crossing
    }
  }
  return register_to_register
}

# Returns a dict {class {vt count}} and writes a table when given a channel
proc hold_buffer_breakdown {{channel ""}} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set vt [expr {[string match *_SL $master] ? "SLVT" : [string match *_R $master] ? "RVT" : [string match *_L $master] ? "LVT" : "other"}]
    dict incr counts "[hold_buffer_class $inst] $vt"
  }
  set classes {psum_inputs other_inputs bank_pins bank_outputs clock_crossing register_to_register outputs scan_paths}
  set lines [list [format "%-22s %6s %6s %6s %6s" class LVT RVT SLVT total]]
  foreach class $classes {
    set total 0
    set row [format "%-22s" $class]
    foreach vt {LVT RVT SLVT} {
      set n [expr {[dict exists $counts "$class $vt"] ? [dict get $counts "$class $vt"] : 0}]
      append row [format " %6d" $n]
      incr total $n
    }
    lappend lines "$row [format %6d $total]"
  }
  foreach line $lines {
    puts "hold buffers: $line"
    if {$channel ne ""} {
      puts $channel $line
    }
  }
  return $counts
}
