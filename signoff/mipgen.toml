include = "signoff/mipgen.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mipgen.v"
def = "build/flow/results/asap7/mipgen/base/6_final.def"
gds = "build/flow/results/asap7/mipgen/base/6_final.gds"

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
reason = "commit request, a level held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.target_enable_q*", "u_apb_regs.target_last_level_q*"]
reason = "target registers are held while the commit request is high, and the core captures them behind a clock gate opened by the synchronized request"

# clk_core into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_q*", "u_cfg_core.need_config_q*", "u_cfg_core.configured_q*"]
reason = "handshake and configuration levels that change at most once a commit"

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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets at the ports, each released through its own reset synchronizer"
