# Metal-only ECO: route the touched nets alone, around every other net's wiring
#
# The router reroutes neighbours of a changed net and the clock trunks, whatever their wire type.
# In this scratch session every other net becomes a special net whose shapes are its present wires
# and vias, which the router keeps as they are. Only the touched nets' new wiring leaves the session.

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef
read_def $results/eco_edit.def
set block [ord::get_db_block]

set list [open $results/eco_nets.txt]
set touched [split [string trim [read $list]] \n]
close $list
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco: net $name is missing or still routed"
  }
  set routed($name) 1
}

# Held nets
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [info exists routed([$net getName])]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# Routing of the touched nets, with the layers of the flow
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1

write_def $results/eco_routed.def
