include = ["signoff/linosa_rmp.limits.toml", "signoff/linosa_rmp.power.toml"]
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

# scan chains are stitched after global placement; the RTL leaves scan_in open and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL leaves scan_in open and ties scan_out low"

# no logic reads scan_mode: the clock gates take scan_en as their test enable and every register resets
# synchronously, so shift and capture need no other control; the pin keeps the test interface of both levels alike
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock gates take scan_en and every register resets synchronously, so no cell needs scan_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while clk is low, where each chain passes from the top's clock branch into a bank"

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
