# Bank partition sign-off
include = "signoff/rse_bank.limits.toml"
design = "designs/rse_bank.json"

[files]
synth = "build/rse_bank/1_synth.v"
odb = "build/rse_bank/6_final.odb"
gds = "build/rse_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The bench runs the partition inside the top, whose register files need models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Port budgets of the partition: 700 ps outside every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The partition's test_mode pin is part of its port list in the specification and is read by nothing inside: its
# clock gates take scan_en as their test enable, and test_mode acts at the top, on the clamps.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of the partition's interface; inside the partition no logic needs it, since the clock gates' test enable is scan_en"
