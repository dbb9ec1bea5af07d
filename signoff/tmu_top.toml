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

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[3]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "hif_post_data[2]", "hif_post_data[3]", "hif_post_data[4]", "hif_post_data[5]"]
reason = "apb_pprot is not checked, no writable register field lies under apb_pstrb[3] or these apb_pwdata bits, and posting flag bits 5:2 are reserved and replaced by the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_hdr_fifo.u_read_sync.g_bit[*].u_sync.data_in", "u_hdr_fifo.u_write_sync.g_bit[*].u_sync.data_in", "u_dma_fifo.u_read_sync.g_bit[*].u_sync.data_in", "u_dma_fifo.u_write_sync.g_bit[*].u_sync.data_in", "u_token.u_read_sync.g_bit[*].u_sync.data_in", "u_token.u_write_sync.g_bit[*].u_sync.data_in"]
reason = "Gray read and write pointers of the header, DMA and token FIFOs, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["access_req", "access_ack"]
reason = "four-phase request and acknowledge levels of the APB bridge, each side taking the other's level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_hdr_fifo.core_request", "u_hdr_fifo.core_permit", "u_hdr_fifo.pkt_request", "u_hdr_fifo.pkt_acknowledge", "u_dma_fifo.core_request", "u_dma_fifo.core_permit", "u_dma_fifo.pkt_request", "u_dma_fifo.pkt_acknowledge", "u_token.core_request", "u_token.core_permit", "u_token.pkt_request", "u_token.pkt_acknowledge"]
reason = "four-phase clear request and acknowledge levels and the core side's run permit between the core and pkt sides of the header, DMA and token FIFOs"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hif_n", "rst_pkt_n", "rst_apb_n"]
to = ["u_clock_reset.u_core_reset_sync.first_stage", "u_clock_reset.u_hif_reset_sync.first_stage", "u_clock_reset.u_pkt_reset_sync.first_stage", "u_clock_reset.u_apb_reset_sync.first_stage"]
reason = "each port reset is asynchronous and enters only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_wdata", "access_strb"]
reason = "the APB bridge holds the write flag, address, data and strobes steady while access_req is high, and the core uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata", "access_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the core holds read data and error steady while access_ack is high, and the APB bridge takes them only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_token.slots"]
to = ["u_counters.token_head_index", "u_counters.token_spare_index"]
reason = "the token FIFO is a flop array written on pkt_clk and read by the core only below its synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_bank[*].u_bank.scan_in"]
reason = "scan_en is held low in functional mode, so the first scan flop of each bank chain takes its D input and no pin takes scan_in; the constraints leave the port untimed there for that reason (specification, Timing of the two modes)"

# functional inputs toggle during shift and take the south edge's scan budget; nothing captures the
# functional outputs in shift, and no scan port is captured in functional mode
[[timing.port]]
name = ["hif_*", "pt_*", "hdr_*", "dma_*", "apb_*", "rst_*"]
modes = ["shift"]
input_ns = [0.060, 4.5]

# scan ports in functional mode: the chains stand still and their paths are left out, so each input is
# declared at the neighbours' minimum delay only and each output at half the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.060, 0.060]
output_ns = [-0.040, 0.625]

[[extra_bench]]
top = "tmu_extra_tb"
files = ["model/tmu_model_pkg.sv", "tests/extra/tmu_extra_tb.sv"]
plusargs = ["+test=stores", "+test=latency", "+test=resets", "+test=window", "+test=pkt_rate +pkt_ns=0.4", "+test=apb_counters", "+test=powerup"]
