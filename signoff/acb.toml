include = "signoff/acb.limits.toml"
design = "design.json"

related_clocks = [["clk", "csr_clk"]]

# Power at the workload (TT), each bank counted at 2.0 mW, held to the 110.32 mW that 1.1 drew up to
# commit 0641e28 until it meets the 108.1 mW of revision 1.0.1, the specification's target
[[goal]]
figure = "power_mw"
max = 110.32

[files]
synth = "build/synth/acb.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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
name = "fakeregfile_128x64"
lib = { typical = "build/kit/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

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
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[31]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and no register has a writable bit 31"

# Hand-off views for the NPU top, committed under handoff/ and written again by 'make handoff'
# from the final layout, ahead of sign-off in 'make signoff'
[[rebuilt]]
committed = "handoff/acb.lef"
built = "build/handoff/acb.lef"

[[rebuilt]]
committed = "handoff/acb_overlap.lef"
built = "build/handoff/acb_overlap.lef"

[[rebuilt]]
committed = "handoff/acb_keepout.tcl"
built = "build/handoff/acb_keepout.tcl"

[[rebuilt]]
committed = "handoff/acb_ss.lib"
built = "build/handoff/acb_ss.lib"

[[rebuilt]]
committed = "handoff/acb_tt.lib"
built = "build/handoff/acb_tt.lib"

[[rebuilt]]
committed = "handoff/acb_ff.lib"
built = "build/handoff/acb_ff.lib"

[[rebuilt]]
committed = "handoff/placement.rst"
built = "build/handoff/placement.rst"

# Faults in the project's own checks, each planted in a built file of the copy. make -o takes the
# damaged file's stage as built, so the check reads the damage instead of running the flow again.
[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_slice_register.py"
command = "make -o route slices-check"
says = "moved 3.00 um"
needs = ["build/pnr/5_route.def"]

# The hand-off netlist is the final database written out as Verilog, which scan-sim takes as it is.
[[fault]]
name = "scan_chain_lengthened"
build = "python3 tests/faults/lengthen_scan_chain.py"
command = "make scan-sim THREADS=4 SCAN_DATABASE=build/handoff/acb.v"
says = "is over 10% from the mean"
needs = ["build/handoff/acb.v", "build/pnr/scan_chains.txt"]

[[fault]]
name = "slvt_share_over_cap"
build = "python3 tests/faults/raise_slvt_share.py"
command = "make -o build/handoff/acb.v vt-share"
says = "VT-SHARE FAIL"
needs = ["build/handoff/acb.v"]

[[fault]]
name = "notch_moved"
build = "python3 tests/faults/move_notch.py"
command = "make -o place floorplan-check"
says = "FAIL  floorplan: placement blockage at the die's northeast corner"
needs = ["build/pnr/1_floorplan.def", "build/pnr/2_3_place.def"]

# bank write three cycles late, past the bound of eight from the ingress register
[[fault]]
patch = "tests/faults/late_bank_write.patch"
fails = "bench"
release = true

# a start decided in the cycle that ends at the first CSR-reset edge is taken
[[fault]]
patch = "tests/faults/start_in_csr_reset.patch"
fails = "bench"

# a dropped result counts as transferred at once, ahead of the four results in the buffer
[[fault]]
patch = "tests/faults/drop_counts_at_once.patch"
fails = "bench"

# an output pin's net that reaches a cell inside the block beside the pin's own buffer
[[fault]]
name = "output_driver_shared"
build = "python3 tests/faults/share_output_driver.py"
command = "make -o final outputs-check"
says = "shares its driver"
needs = ["build/pnr/6_final.def"]
