include = "signoff/pwc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pwc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pwc/base/6_final.odb"
gds = "build/flow/results/asap7/pwc/base/6_final.gds"

# macro models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/pwc_func.sdc", "constraints/pwc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_shift.sdc", "constraints/pwc_scan.sdc"]

# scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronized core reset comes straight from the rst_n pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.count_request"]
reason = "hclk requests of the configuration and counter handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_ack", "u_cfg_sync.count_ack", "u_cfg_sync.config_needed", "u_cfg_sync.core_idle"]
reason = "clk acknowledges, the request for a register resend after a core reset, and the idle status"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_enable", "u_cfg_sync.held_origin", "u_cfg_sync.held_size", "u_cfg_sync.held_select"]
reason = "held configuration copy and counter select, captured on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.result_value", "u_cfg_sync.result_error"]
reason = "counter value held on clk, captured on hclk only after the synchronized acknowledge"

# seven-layer stack derived by flow/stack.py
[platform]
lef = ["build/flow/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/flow/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/flow/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/flow/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ports that the specification's limits leave out
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk", "hclk", "rst_n", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# shift mode keeps the functional budgets
[[timing.port]]
name = ["req_*", "rsp_*", "sd_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["snp_*", "fill_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
