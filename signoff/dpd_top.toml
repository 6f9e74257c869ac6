# Top level, with the eight tiles as a hardened block
include = "signoff/dpd_top.limits.toml"
design = "designs/dpd_top.json"
patience = 3

[files]
synth = "build/flow/dpd_top/synth/dpd_top.v"
def = "build/flow/dpd_top/dpd_top.final.def"
gds = "build/flow/dpd_top/dpd_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "dpd_tile"
lef = "build/flow/dpd_tile/dpd_tile.lef"
gds = "build/flow/dpd_tile/dpd_tile.gds"
lib = { slow = "build/flow/dpd_tile/dpd_tile.ss.lib", fast = "build/flow/dpd_tile/dpd_tile.ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
