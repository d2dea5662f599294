# Router command lines of the floorplan, placement, clock tree and routing stages

PNR_HOOKS := tools/pnr_hooks.tcl
PNR_STAGE = $(PNR)
