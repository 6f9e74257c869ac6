# Correlation tile, tested where it stands in the top's bench
include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/flow/dpd_tile/synth/dpd_tile.v"
def = "build/flow/dpd_tile/dpd_tile.final.def"
gds = "build/flow/dpd_tile/dpd_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
