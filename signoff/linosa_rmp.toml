include = ["signoff/linosa_rmp.limits.toml", "signoff/linosa_rmp.power.toml"]
design = "design.json"
patience = 4

# the routed bank's views; the flow's early checks read the placed ones
[vars]
bank_views = "build/flow/rmp_bank/views"

[files]
synth = "build/flow/linosa_rmp/results/asap7/linosa_rmp/base/1_2_yosys.v"
odb = "build/flow/linosa_rmp/results/asap7/linosa_rmp/eco2/6_final.odb"
gds = "build/flow/linosa_rmp/results/asap7/linosa_rmp/eco2/6_final.gds"

# no input leads the MBIST controller out of its six encoded states
[[coverage.exclude]]
module = "rmp_mbist"
text = ["default: begin"]
reason = "the state register holds only the six encoded states, so no input reaches the default arm"

# scan chains are stitched after global placement; the RTL leaves scan_in open and ties scan_out low
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL leaves scan_in open and ties scan_out low. In the RTL the banks' scan inputs come from the scan_in ports, after stitching from the lockup latches at the ends of the top's segments; a bank reads them only while scan_en is high, as the bank's own [[inserted]] entry holds, so they are held here as well"

# fields of the port formats that the block does not read
[[allow]]
what = "unread_input"
names = ["req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]"]
reason = "the request's source field (bits 67 to 62) is not interpreted, as the interface states"

[[allow]]
what = "unread_input"
names = ["snp_data[6]", "snp_data[7]", "snp_data[8]", "snp_data[9]", "snp_data[10]", "snp_data[11]", "snp_data[12]", "snp_data[13]"]
reason = "bits 13 to 6 of a snoop outcome are zero in the interface's format, and the block does not read them"

# clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "the TAP samples the controller's done flag through the two-stage synchronizer u_tap.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_backlog_memory.u_collar.fail", "u_bank*.bist_fail", "u_payload.u_collar.fail"]
to = ["u_tap.status_copy"]
reason = "the fail flags are stable while done is high, and the TAP loads them only on the rising edge of the synchronized done flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control"]
to = ["u_mbist.u_start_sync.stage"]
reason = "the start bit of MBIST_CTRL reaches the controller through the two-stage synchronizer u_mbist.u_start_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control"]
to = ["u_mbist.algorithm"]
reason = "the algorithm field is written before start and loaded only on the synchronized start edge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_trst_sync.stage"]
reason = "trst_n reaches the clk domain through the two-stage synchronizer u_trst_sync, whose output keeps the MBIST results through rst_n while the TAP is out of reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously, as IEEE 1149.1 defines it, and is released while tck is idle (test-mode description, TAP)"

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
gds = "build/flow/rmp_bank/results/asap7/rmp_bank/eco/6_final.gds"
lib = { slow = "$bank_views/rmp_bank_slow.lib", fast = "$bank_views/rmp_bank_fast.lib", typical = "$bank_views/rmp_bank_typical.lib" }
report = "build/signoff/rmp_bank/report.json"
