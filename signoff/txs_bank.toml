include = ["signoff/txs_bank.limits.toml", "signoff/txs_bank.coverage.toml"]
# the bench judges dut.u_bank_0 inside the top, and in two runs (+bank_test=) a second bank at its own ports,
# in states of its port contract that the top cannot reach, so both count at a release
design = "designs/txs_bank.json"

[files]
synth = "build/txs_bank/synth.v"
odb = "build/txs_bank/final.odb"
gds = "build/txs_bank/final.gds"

# scan flops are swapped in and chained after synthesis; the functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/txs_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# port budgets of the partition, the same in all eight places of the top

# shift: 40% of the 10 ns scan clock at every port; early, each input leaves its launch register as in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "app_valid", "app_key*", "app_bucket*", "app_slot*", "app_write", "rel_valid", "rel_key*", "rel_bucket*"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

# func: every spine input leaves a stop register beside the pins (clock-to-output, a buffer, 20 um of wire,
# skew); the earliest input is a record lane bit, launched by the neighbour's lane registers on the same gated
# branch as this bank's; every output is left 444 ps, 40% of the cycle, unless tightened below
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.2]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the record lane input runs from the neighbour's lane registers across its outline and the channel
[[timing.port]]
name = "rb_in_*"
modes = ["func"]
input_ns = [0.05, 0.5]

# a spine input leaves a stop register at the earliest by its clock-to-output at FF
[[timing.port]]
name = ["rst_n", "app_valid", "app_key*", "app_bucket*", "app_slot*", "app_write", "rel_valid", "rel_key*", "rel_bucket*"]
modes = ["func"]
input_ns = [0.02, 0.2]

# the record lane output crosses the channel to the next bank's lane registers, or to the top's east edge registers
[[timing.port]]
name = "rb_out_*"
modes = ["func"]
output_ns = [0.0, 0.6]

# scan data is checked in every mode, with 40% of the cycle in func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

# credits, grants, errors and sweep status travel up to 560 um along the spine to the ingress, the completion
# block or the window: repeated M6 wire takes about 400 ps at SS, and the first load in the top is up to 40 um away
[[timing.port]]
name = ["app_credit", "rel_credit", "gnt_valid", "gnt_slot*", "rel_error", "swept"]
modes = ["func"]
output_ns = [0.0, 0.75]
load_ff = 10

# the scan chain ends meet the top's chain segments near the south edge pins
[[timing.port]]
name = "scan_out*"
load_ff = 10
