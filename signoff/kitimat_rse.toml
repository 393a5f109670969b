# Top-level sign-off
include = "signoff/kitimat_rse.limits.toml"
design = "designs/kitimat_rse.json"
patience = 4

[files]
synth = "build/kitimat_rse/1_synth.v"
odb = "build/kitimat_rse/6_final.odb"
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
lef = "build/rse_bank/views/rse_bank.lef"
gds = "build/rse_bank/6_final.gds"
lib = { slow = "build/rse_bank/views/rse_bank_slow.lib", typical = "build/rse_bank/views/rse_bank_typical.lib", fast = "build/rse_bank/views/rse_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
