include = "signoff/tmu_bank.limits.toml"
design = "designs/tmu_bank.json"
patience = 2

[vars]
stage = "final"

[files]
synth = "build/tmu_bank/synth.v"
odb = "build/tmu_bank/$stage.odb"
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

# partition budgets: every bank port is a register, and the top's wiring, queue bypass and collect
# logic take 750 ps of the 1,250 ps cycle on either side
[[timing.port]]
name = ["req_*", "rsp_*", "dbg_*", "stat_*", "init_done", "rst_n"]
modes = ["func"]
input_ns = [0.060, 0.75]
output_ns = [-0.040, 0.75]

[[timing.port]]
name = ["req_*", "rsp_*", "dbg_*", "stat_*", "init_done", "rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.060, 4.5]
output_ns = [-0.040, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.060, 0.625]
output_ns = [-0.040, 0.625]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
