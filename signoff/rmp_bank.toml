include = "signoff/rmp_bank.limits.toml"
design = "designs/rmp_bank.json"

[files]
synth = "build/flow/rmp_bank/results/asap7/rmp_bank/base/1_synth.v"
odb = "build/flow/rmp_bank/results/asap7/rmp_bank/base/6_final.odb"
gds = "build/flow/rmp_bank/results/asap7/rmp_bank/base/6_final.gds"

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

[[macro]]
name = "fakeram_256x64"
