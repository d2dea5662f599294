# Small top with the block's abstract: the block placed, a few cells placed round it

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef -tech $::env(OVERLAP_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)
read_verilog $::env(TOP_NETLIST)
link_design acb_top

initialize_floorplan -die_area {0 0 299.97 189.54} -core_area {0 0 299.97 189.54} -site asap7sc7p5t

# block on the site grid, fixed
set block [ord::get_db_block]
set acb [$block findInst u_acb]
$acb setOrigin [ord::microns_to_dbu 29.97] [ord::microns_to_dbu 20.25]
$acb setOrient R0
$acb setPlacementStatus FIRM

source $::env(KEEPOUT)
acb_notch_open u_acb
global_placement -density 0.6 -skip_io
detailed_placement
check_placement -verbose
acb_notch_close u_acb

write_def $::env(PLACED_DEF)
