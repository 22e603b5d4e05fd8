# Andijan-LSU sign-off configuration
include = "signoff/andijan_lsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/andijan_lsu/1_synth.v"
odb = "build/andijan_lsu/6_final.odb"
gds = "build/andijan_lsu/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched by placement"

# AHB-Lite treats NONSEQ and SEQ alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only bit 1 of HTRANS (a transfer is present) is read"

# crossings: resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "the core reset may change at any time and reaches the core domain only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.meta"]
reason = "the fabric reset is synchronous to hclk and reaches the clk half of the handshake through a synchronizer"

# crossings: AHB request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.csr_req", "u_csr.ahb_ack"]
reason = "four-phase request and acknowledge between hclk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.csr_write", "u_ahb.csr_word", "u_ahb.csr_wdata"]
reason = "held stable while the request is up; clk samples them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ahb_err", "u_csr.ahb_rdata"]
reason = "held stable while the acknowledge is up; hclk samples them only once the synchronized acknowledge has risen"

# hand-off views, committed from the release database and rebuilt by make signoff
[[rebuilt]]
committed = "handoff/andijan_lsu.lef"
built = "build/handoff/andijan_lsu.lef"

[[rebuilt]]
committed = "handoff/andijan_lsu_ss.lib"
built = "build/handoff/andijan_lsu_ss.lib"

[[rebuilt]]
committed = "handoff/andijan_lsu_ff.lib"
built = "build/handoff/andijan_lsu_ff.lib"

[[rebuilt]]
committed = "handoff/andijan_lsu_func_ss.sdc"
built = "build/handoff/andijan_lsu_func_ss.sdc"

[[rebuilt]]
committed = "handoff/andijan_lsu_func_ff.sdc"
built = "build/handoff/andijan_lsu_func_ff.sdc"

[[rebuilt]]
committed = "handoff/andijan_lsu_shift_ss.sdc"
built = "build/handoff/andijan_lsu_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/andijan_lsu_shift_ff.sdc"
built = "build/handoff/andijan_lsu_shift_ff.sdc"

# release 2.0: the chip's power roll-up allows each load/store unit 55 mW at the sustained workload
[[goal]]
figure = "power_mw"
max = 55.0

# release 2.0: leakage not above release 1.1's, which the command measured as 1.2373 mW in run 19
[[goal]]
figure = "leakage_power_mw"
max = 1.2373
