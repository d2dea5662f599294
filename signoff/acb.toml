include = "signoff/acb.limits.toml"
design = "design.json"

related_clocks = [["clk", "csr_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by location after global placement"
