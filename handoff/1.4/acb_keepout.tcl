# Placement keep-out of the acb block's L, written by 'make handoff' with flow/handoff_abstract.tcl.
# The two rectangles are the L's legs in um from the block's origin, the notch lies outside them.
set acb_legs {{0.000 0.000 245.160 71.280} {0.000 71.280 123.120 141.480}}

# Hard placement blockages over the legs of INSTANCE, which must be placed unrotated
proc acb_notch_open {instance_name} {
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "acb_notch_open: no instance $instance_name"
  }
  set orient [$instance getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "acb_notch_open: $instance_name is placed $orient, only R0, MX, MY and R180 are handled"
  }
  set box [$instance getBBox]
  foreach leg $::acb_legs {
    lassign [lmap value $leg {ord::microns_to_dbu $value}] left bottom right top
    if {$orient in {MY R180}} {
      lassign [list [expr {[$box xMax] - $right}] [expr {[$box xMax] - $left}]] left right
    } else {
      lassign [list [expr {[$box xMin] + $left}] [expr {[$box xMin] + $right}]] left right
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$box yMax] - $top}] [expr {[$box yMax] - $bottom}]] bottom top
    } else {
      lassign [list [expr {[$box yMin] + $bottom}] [expr {[$box yMin] + $top}]] bottom top
    }
    odb::dbBlockage_create $block $left $bottom $right $top
  }
  [$instance getMaster] setType COVER
}

proc acb_notch_close {instance_name} {
  [[[ord::get_db_block] findInst $instance_name] getMaster] setType BLOCK
}
