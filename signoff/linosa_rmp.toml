include = "signoff/linosa_rmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/1_2_yosys.v"
odb = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/6_final.odb"
gds = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/linosa_rmp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/linosa_rmp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/linosa_rmp_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rmp_bank"
lef = "build/flow/rmp_bank/views/rmp_bank.lef"
gds = "build/flow/rmp_bank/results/asap7/rmp_bank/base/6_final.gds"
lib = { slow = "build/flow/rmp_bank/views/rmp_bank_slow.lib", fast = "build/flow/rmp_bank/views/rmp_bank_fast.lib", typical = "build/flow/rmp_bank/views/rmp_bank_typical.lib" }
report = "build/signoff/rmp_bank/report.json"
