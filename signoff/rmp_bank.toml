include = "signoff/rmp_bank.limits.toml"
design = "designs/rmp_bank.json"

[vars]
bank_synth = "build/flow/rmp_bank/results/asap7/rmp_bank/base/1_2_yosys.v"

[files]
synth = "$bank_synth"
odb = "build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.odb"
gds = "build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.gds"

# port budgets of the partition: inputs come from the top's router logic, outputs feed the
# top's cycle-4 tracker decision, so the lookup result leaves the most time outside
# An input's minimum delay may be up to 10 ps: every input but scan_in leaves a top register and fans out to the four
# banks, and its earliest change comes 21.4 ps after the bank registers' mean clock arrival at the least (signoff 5 at
# FF; specification, Timing budgets). scan_in keeps 0 ps in the SDC.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.01, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "lkp_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.1, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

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

[[mode]]
name = "func"
sdc = ["flow/constraints/rmp_bank_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rmp_bank_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rmp_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# top macros, for the bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
