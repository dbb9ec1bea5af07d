include = "signoff/tmu_bank.limits.toml"
design = "designs/tmu_bank.json"
patience = 2

[files]
synth = "build/tmu_bank/synth.v"
odb = "build/tmu_bank/final.odb"
gds = "build/tmu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"
