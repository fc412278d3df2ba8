include = "signoff/linosa_rmp.limits.toml"
design = "design.json"
patience = 4

# the routed bank's views; the flow's early checks read the placed ones
[vars]
bank_views = "build/flow/rmp_bank/views"

[files]
synth = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/1_2_yosys.v"
odb = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/6_final.odb"
gds = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/6_final.gds"

# no input leads the MBIST controller out of its six encoded states
[[coverage.exclude]]
module = "rmp_mbist"
text = ["default: begin"]
reason = "the state register holds only the six encoded states, so no input reaches the default arm"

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
lef = "$bank_views/rmp_bank.lef"
gds = "build/flow/rmp_bank/results/asap7/rmp_bank/base/6_final.gds"
lib = { slow = "$bank_views/rmp_bank_slow.lib", fast = "$bank_views/rmp_bank_fast.lib", typical = "$bank_views/rmp_bank_typical.lib" }
report = "build/signoff/rmp_bank/report.json"
