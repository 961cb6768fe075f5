include = ["signoff/cobija_bf.limits.toml", "signoff/cobija_bf.power.toml"]
design = "design.json"

[files]
synth = "build/synth/cobija_bf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobija_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobija_bf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"
