include = "signoff/acb_r64.limits.toml"
design = "r64/acb_r64.json"

related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/r64/synth/acb.v"
def = "build/r64/pnr/6_final.def"
gds = "build/r64/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acb_shift.sdc"]

# scan ports in the functional mode, on the budget of the south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# tester timing in scan shift, a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load of every port, clocks included, in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# build-time copy with the specification's 2.0 mW a bank (flow/macro_power_lib.py)
[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["r64/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by location after global placement"

# lockup latch of the scan chain that passes from one clock to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch puts a lockup latch where a chain passes between the clk and csr_clk domains"

# CSR address and data bits that no register uses
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and with 6-bit bases no register has a writable bit 30 or 31"

# Hand-off views for the NPU top, committed under handoff/1.4 and written again by 'make r64-handoff'
# from the final layout, ahead of sign-off in 'make signoff'
[[rebuilt]]
committed = "handoff/1.4/acb.lef"
built = "build/r64/handoff/acb.lef"

[[rebuilt]]
committed = "handoff/1.4/acb_overlap.lef"
built = "build/r64/handoff/acb_overlap.lef"

[[rebuilt]]
committed = "handoff/1.4/acb_keepout.tcl"
built = "build/r64/handoff/acb_keepout.tcl"

[[rebuilt]]
committed = "handoff/1.4/acb_ss.lib"
built = "build/r64/handoff/acb_ss.lib"

[[rebuilt]]
committed = "handoff/1.4/acb_tt.lib"
built = "build/r64/handoff/acb_tt.lib"

[[rebuilt]]
committed = "handoff/1.4/acb_ff.lib"
built = "build/r64/handoff/acb_ff.lib"

[[rebuilt]]
committed = "handoff/1.4/placement.rst"
built = "build/r64/handoff/placement.rst"

# Faults in the project's own checks, each planted in a built file of the copy. make -o takes the
# damaged file's stage as built, so the check reads the damage instead of running the flow again.
[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_slice_register.py build/r64/pnr"
command = "make -o route slices-check PNR_DIR=build/r64/pnr BANK_MACRO=fakeregfile_64x64"
says = "moved 3.00 um"
needs = ["build/r64/pnr/5_route.def"]

# The hand-off netlist is the final database written out as Verilog, which scan-sim takes as it is.
[[fault]]
name = "scan_chain_lengthened"
build = "python3 tests/faults/lengthen_scan_chain.py build/r64/handoff build/r64/pnr"
command = "make scan-sim THREADS=4 SCAN_DATABASE=build/r64/handoff/acb.v PNR_DIR=build/r64/pnr SCAN_DIR=build/r64/scan BANK_MACRO=fakeregfile_64x64 BANK_MODEL=r64/fakeregfile_64x64.sv"
says = "is over 10% from the mean"
needs = ["build/r64/handoff/acb.v", "build/r64/pnr/scan_chains.txt"]

[[fault]]
name = "slvt_share_over_cap"
build = "python3 tests/faults/raise_slvt_share.py build/r64/handoff"
command = "make -o build/r64/handoff/acb.v vt-share HANDOFF_DIR=build/r64/handoff PNR_DIR=build/r64/pnr BANK_MACRO=fakeregfile_64x64"
says = "VT-SHARE FAIL"
needs = ["build/r64/handoff/acb.v"]

[[fault]]
name = "notch_moved"
build = "python3 tests/faults/move_notch.py build/r64/pnr"
command = "make -o place floorplan-check PNR_DIR=build/r64/pnr BANK_MACRO=fakeregfile_64x64"
says = "FAIL  floorplan: placement blockage at the die's northeast corner"
needs = ["build/r64/pnr/1_floorplan.def", "build/r64/pnr/2_3_place.def"]

# the box over the locked die area
[[fault]]
name = "box_over_limit"
build = "python3 tests/faults/widen_die.py build/r64/pnr"
command = "make -o place floorplan-check PNR_DIR=build/r64/pnr BANK_MACRO=fakeregfile_64x64 BOX_LIMIT=35100"
says = "FAIL  floorplan: bounding box"
needs = ["build/r64/pnr/1_floorplan.def", "build/r64/pnr/2_3_place.def"]

# Faults in the derivative's RTL, planted in the composed copy under the build folder that the bench compiles

# bank write three cycles late, past the bound of eight from the ingress register
[[fault]]
patch = "tests/faults/r64_late_bank_write.patch"
fails = "bench"
release = true

# row sums that carry into a seventh bit, so rows past 63 alias instead of wrapping
[[fault]]
patch = "tests/faults/r64_row_wrap.patch"
fails = "bench"
