include = "signoff/hia_fast.limits.toml"
design = "designs/hia_fast.json"

[vars]
# the speed grade's build folder, from its level settings (levels/hia_fast.mk)
build = "build/hia_fast"
period = "833"

[files]
synth = "$build/synth/hia.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# the kit update's extraction rules, with wire capacitance 12% up on M2 to M7
[[corner]]
name = "SS"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/kit/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

# the constraints take the core period from HIA_PERIOD_PS and derive the port budgets from it
[[mode]]
name = "func"
sdc = ["constraints/hia_func.sdc"]
vars = { HIA_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/hia_shift.sdc"]
vars = { HIA_PERIOD_PS = "$period" }

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["axi_*", "irq*"]
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["sw_*"]
modes = ["shift"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/req_toggle", "u_apb/pclk_ready", "u_apb/ack_toggle", "u_apb/clk_ready", "u_apb/clk_linked"]
reason = "the APB bridge's request and acknowledge toggles and its link levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb/hold_write", "u_apb/hold_addr", "u_apb/hold_wdata", "u_apb/hold_strb", "u_apb/rsp_rdata_q", "u_apb/rsp_err_q"]
reason = "request and response words, held stable until the synchronized toggle of the other side takes them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "both resets are held released by case analysis while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# structure
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos",
         "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos",
         "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]"]
reason = "every AXI request has size 16 bytes, INCR bursts, normal access, no lock, protection or QoS, and IDs 0 and 1 only"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "registers are word aligned; OKAY and EXOKAY are both success, and SLVERR and DECERR both failure, so the low response bit is not needed"

# hand-off views committed beside their generator, proved equal to this build's
[[rebuilt]]
committed = "handoff/hia_fast.lef"
built = "build/handoff/hia_fast/hia.lef"

[[rebuilt]]
committed = "handoff/hia_fast.pins"
built = "build/handoff/hia_fast/hia.pins"

# the second testbench: credits over a disable and an enable, frames cut short, slow responses, and
# 256-byte frames in both directions against the stated 18 cycles per packet
[[extra_bench]]
top = "hia_tb_extra"
files = ["tb/hia_tb_extra_pkg.sv", "tb/hia_tb_extra_axi.sv", "tb/hia_tb_extra_switch.sv", "tb/hia_tb_extra.sv"]
plusargs = ["+test=rx_credits", "+test=tx_credits", "+test=cut_frames", "+test=slow_writes +latency=60",
            "+test=slow_writes +latency=96", "+test=slow_reads +latency=96", "+test=short_frames_both",
            "+test=hop_limit_tx", "+test=hop_limit_cut", "+test=hop_limit_rx", "+test=cut_each_ring",
            "+test=rx_disable_fetch", "+test=ring_sizes"]
