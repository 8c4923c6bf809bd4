include = "signoff/mipgen_l8_b1.limits.toml"
design = "b1/mipgen_l8_b1.json"

[files]
synth = "build/b1/synth/mipgen.v"
def = "build/b1/flow/results/asap7/mipgen/base/6_final.def"
gds = "build/b1/flow/results/asap7/mipgen/base/6_final.gds"

# laid out anew on all layers, a drop-in for steppings A0 and B0 at the top
[frozen]
start = "build/l8/flow/results/asap7/mipgen/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the top places B1 where A0 and B0 stood, on A0's pins, power grid and open M7 tracks; the cells, tree and signal wiring are built anew"

[[mode]]
name = "func"
sdc = ["constraints/mipgen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mipgen_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the scan outputs are tied low in the RTL until the chains are stitched"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[3]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "the register map uses write data bits 0 to 2 and 4 to 7 only"

# pclk into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q*"]
gated_by = ["u_reset_sync_apb.reset_stage2_n*", "u_reset_sync_apb.delay_stage2_n*"]
reason = "commit request, a level held until the core acknowledges it, and held low by the apb side's reset synchronizer from the assertion of presetn until rst_n of pclk has cleared it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.target_enable_q*", "u_apb_regs.target_last_level_q*", "u_apb_regs.target_gamma_q*"]
reason = "target registers are held while the commit request is high, and the core captures them behind a clock gate opened by the synchronized request"

# clk_core into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_q*", "u_cfg_core.need_config_q*", "u_cfg_core.configured_q*"]
gated_by = ["u_reset_sync_core.reset_stage2_n*", "u_reset_sync_core.delay_stage2_n*"]
reason = "handshake and configuration levels that change at most once a commit, held low by the core's reset synchronizer from the assertion of rst_core_n until rst_n of clk_core has cleared them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.reset_stage2_n*"]
reason = "core reset state, a level that the APB side reads as status"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.error_level_q*"]
reason = "error toggles, each held for several pclk periods before it can change again"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.tile_gray_q*", "u_cfg_core.beat_gray_q*"]
reason = "tile and beat counters in Gray code, one bit changing per count. A core reset clears every bit at one clock edge, so a read that meets it can return any value, which the interface allows (Registers)"

# reset states into the other domain's synchronizers
[[crossing]]
scheme = "reset"
from = ["u_reset_sync_apb.reset_stage2_n*", "u_reset_sync_apb.delay_stage2_n*", "u_reset_sync_core.delay_stage2_n*"]
modes = ["func"]
reason = "reset state of the sending domain, which holds the commit request or the core's handshake levels low at the receiving synchronizer's input while that domain is in reset"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets at the ports, each released through its own reset synchronizer"
