# Scan chains reordered against the clock tree

# The stitch after the first placement orders each chain by place, before any clock tree exists,
# and a link from QN to the next SI has no gate between: a link whose capturing flop sees the clock
# a few ps after its launching flop needs a hold buffer. Once the tree stands, each run of one clock
# inside a chain is ordered again, leaf net by leaf net. The flops of one leaf come together, latest
# clock first, so each link inside a leaf captures no later than it launches and shares the whole
# tree above the leaf. The leaves of a run follow their order along the run, in windows of a few
# leaves, latest leaf first. Each flop stays in its chain and each chain keeps its length; the first
# and last flop of every run stay, so the scan ports, the lockup latches and the registers beside
# them keep their neighbours.

# Midway between the early and late rising arrival at a clock pin, in ps, at one scene
proc scan_clock_arrival {inst scene} {
  set pin [get_pins "[$inst getName]/CLK"]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan reorder: no rising arrival at [$inst getName]/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

# Chains as the stitch recorded them: {chain {item ...}}, an item being {flop NAME CLOCK} or
# {lockup NAME}
proc read_scan_record {file} {
  set chains [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain" && [lindex $line 2] in {flop lockup}} {
      dict lappend chains [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $in
  return $chains
}

# Returns the number of links whose capturing flop sees the clock later than its launching flop,
# before and after, at the scene given.
proc reorder_scan_chains {record new_record scene leaves_per_window} {
  set block [ord::get_db_block]
  set ::scan_reorder_left {}
  set domains [dict create]
  set chains [read_scan_record $record]
  set rising_before 0
  set rising_after 0
  set new_order [dict create]
  dict for {chain items} $chains {
    # runs of flops between lockup latches
    set runs {}
    set run {}
    foreach item $items {
      lassign $item kind name clock
      if {$kind eq "lockup"} {
        lappend runs $run
        set run {}
      } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "scan reorder: no flop $name in the layout"
        }
        dict set domains $inst $clock
        lappend run $inst
      }
    }
    lappend runs $run

    set ordered {}
    foreach run $runs {
      set arrival [dict create]
      foreach inst $run {
        dict set arrival $inst [scan_clock_arrival $inst $scene]
      }
      for {set i 1} {$i < [llength $run]} {incr i} {
        if {[dict get $arrival [lindex $run $i]] > [dict get $arrival [lindex $run [expr {$i - 1}]]]} {
          incr rising_before
        }
      }
      if {[llength $run] <= 3} {
        lappend ordered $run
        continue
      }
      set first [lindex $run 0]
      set last [lindex $run end]

      # leaf groups in order of their first flop along the run
      set groups [dict create]
      foreach inst [lrange $run 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set windows {}
      set window {}
      dict for {leaf members} $groups {
        set total 0.0
        set sorted {}
        foreach inst $members {
          set total [expr {$total + [dict get $arrival $inst]}]
          lappend sorted [list [dict get $arrival $inst] $inst]
        }
        set sorted [lmap entry [lsort -real -decreasing -index 0 $sorted] {lindex $entry 1}]
        lappend window [list [expr {$total / [llength $members]}] $sorted]
        if {[llength $window] == $leaves_per_window} {
          lappend windows $window
          set window {}
        }
      }
      if {[llength $window]} {
        lappend windows $window
      }
      set sequence [list $first]
      foreach window $windows {
        foreach group [lsort -real -decreasing -index 0 $window] {
          lappend sequence {*}[lindex $group 1]
        }
      }
      lappend sequence $last
      for {set i 1} {$i < [llength $sequence]} {incr i} {
        if {[dict get $arrival [lindex $sequence $i]] > [dict get $arrival [lindex $sequence [expr {$i - 1}]]]} {
          incr rising_after
        }
      }
      lappend ordered $sequence
    }

    # Each flop's SI joins the QN net of the flop before it in its run.
    foreach sequence $ordered {
      for {set i 1} {$i < [llength $sequence]} {incr i} {
        set source [[[lindex $sequence [expr {$i - 1}]] findITerm QN] getNet]
        set si [[lindex $sequence $i] findITerm SI]
        if {[$si getNet] ne $source} {
          set inst [lindex $sequence $i]
          set guarded [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          lappend ::scan_reorder_left [$si getNet]
          $si disconnect
          $si connect $source
          $inst setDoNotTouch $guarded
        }
      }
    }
    dict set new_order $chain $ordered
  }

  # Buffers that the placement's repair put between a flop and the SI it fed may now drive nothing.
  set removed 0
  foreach net [lsort -unique $::scan_reorder_left] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""
        && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan reorder: $removed buffers without loads removed"

  # the record again, with the lockup latches between the runs as before
  set out [open $new_record w]
  dict for {chain runs} $new_order {
    set lockups {}
    foreach item [dict get $chains $chain] {
      if {[lindex $item 0] eq "lockup"} {
        lappend lockups [lindex $item 1]
      }
    }
    set length 0
    foreach run $runs index [lrange [concat {{}} $lockups] 0 [expr {[llength $runs] - 1}]] {
      if {$index ne ""} {
        puts $out "chain $chain lockup $index"
      }
      foreach inst $run {
        puts $out "chain $chain flop [$inst getName] [dict get $domains $inst]"
        incr length
      }
    }
    puts $out "chain $chain length $length"
  }
  close $out
  return [list $rising_before $rising_after]
}
