# Top-level sign-off
include = ["signoff/kitimat_rse.limits.toml", "signoff/kitimat_rse_bumps.toml"]
design = "designs/kitimat_rse.json"
patience = 4

# The logic checks can read an earlier stage: -D stage=4_cts
[vars]
stage = "6_final"

[files]
synth = "build/kitimat_rse/1_synth.v"
odb = "build/kitimat_rse/$stage.odb"
gds = "build/kitimat_rse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kitimat_rse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kitimat_rse/shift.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/kitimat_rse/off.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "rse_bank"
lef = "build/kitimat_rse/views/rse_bank.lef"
gds = "build/rse_bank/6_final.gds"
lib = { slow = "build/kitimat_rse/views/rse_bank_slow.lib", typical = "build/kitimat_rse/views/rse_bank_typical.lib", fast = "build/kitimat_rse/views/rse_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Raw reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset.stage1"]
reason = "The core reset pin is asynchronous and enters only the core reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_control.u_apb_reset.stage1"]
reason = "The APB reset pin is asynchronous and enters only the APB reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_control.u_jtag_reset.stage1"]
reason = "The JTAG reset pin is asynchronous and enters the TAP reset synchronizer."

# APB request into core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.request"]
reason = "The APB request is a level that stays high until its answer returns, and it enters the core clock through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.request_push", "u_control.u_apb.request_index", "u_control.u_apb.g_desc[*].value_q"]
reason = "The request kind, register index and descriptor words stay unchanged while the APB access waits for its answer, and the core captures them only when the synchronized request starts it."

# Core answer to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.alive", "u_control.u_apb.busy", "u_control.u_apb.answered"]
reason = "The core's alive, busy and answered levels each reach the APB clock through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.result"]
reason = "The answer word is loaded in the cycle that raises answered and held until the synchronized request falls, and the APB side takes it only on the synchronized answered level."

# BIST start into core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.bist_start", "trst_n"]
to = ["u_control.u_mbist.u_start_sync.stage1"]
reason = "The BIST request is the TAP's start bit ANDed with the raw JTAG reset, a level that enters the core clock through a two-stage synchronizer."

# BIST status to TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_mbist.top_done", "u_control.u_mbist.top_fail", "u_control.u_mbist.bank_done_late", "u_control.u_mbist.bank_fail_seen"]
reason = "Each BIST done and fail bit is a level that reaches the JTAG clock through its own two-stage synchronizer, and in the off mode the partition bits stay low behind their clamps."

# Port budgets that the specification leaves to the implementation
# Scan ports shift on 10 ns clocks; in the functional modes they take the flit budget.
[[timing.port]]
name = "scan_in*"
modes = ["func", "off"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "off"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 5.0

# JTAG data pins, a quarter of the 10 ns shift period in every mode
[[timing.port]]
name = "tms"
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.5]
load_ff = 5.0

# Functional ports during shift keep their functional budgets against the shift clocks
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tile_done*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 5.0

[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "preset_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# Resets in shift mode feed only scan flops, so they take the scan ports' budget
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "preset_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "trst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]
