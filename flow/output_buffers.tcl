# Output drivers, on the routed layout, ahead of an incremental global route
#
# An output whose driver also feeds cells inside the block gets a buffer of its own at its pin.
# Otherwise the load outside sets the slew at those cells' inputs, and with it the timing of paths
# from other ports, which no timing view of the block can carry. The wire from the buffer to the pin
# is dont_touch, so the buffer stays the pin's only driver and the pin its only load.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set output_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set buffer [odb::dbInst_create $block $buffer_master output_buffer_$output_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The driver and the loads inside move to a new net, and the pin keeps its net, which carries the
  # pin's name: a net inside named as a port would join the port in a netlist. A cell and a net of
  # one name stop the netlist readers of sign-off, so the two differ.
  set inside [odb::dbNet_create $block output_source_$output_buffers]
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inside
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $inside
  [$buffer findITerm Y] connect $net
  $net setDoNotTouch 1
  puts "output buffer: [$bterm getName] had $loads loads inside beside its driver"
  incr output_buffers
}
puts "output buffers: $output_buffers"
