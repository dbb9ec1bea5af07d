include = "signoff/tmu_top.limits.toml"
design = "designs/tmu_top.json"
patience = 4
related_clocks = [["core_clk", "hif_clk"]]

[vars]
bank_views = "build/tmu_bank"
stage = "final"

[files]
synth = "build/tmu_top/synth.v"
odb = "build/tmu_top/$stage.odb"
gds = "build/tmu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "tmu_bank"
lef = "$bank_views/tmu_bank.lef"
gds = "build/tmu_bank/final.gds"
lib = { slow = "$bank_views/tmu_bank_SS.lib", typical = "$bank_views/tmu_bank_TT.lib", fast = "$bank_views/tmu_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan chain across the change from the apb tree to the hif tree in the shared last chain"

# functional ports toggle during shift and take the south edge's scan budget
[[timing.port]]
name = ["hif_*", "pt_*", "hdr_*", "dma_*", "apb_*", "rst_*"]
modes = ["shift"]
input_ns = [0.060, 4.5]
output_ns = [-0.040, 4.5]

# scan ports in functional mode reach only scan inputs and chain ends
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.060, 0.625]
output_ns = [-0.040, 0.625]

[[extra_bench]]
top = "tmu_extra_tb"
files = ["model/tmu_model_pkg.sv", "tests/extra/tmu_extra_tb.sv"]
plusargs = ["+test=stores", "+test=latency", "+test=resets", "+test=window", "+test=pkt_rate +pkt_ns=0.4"]
