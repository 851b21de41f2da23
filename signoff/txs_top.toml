include = ["signoff/txs_top.limits.toml", "signoff/txs_top.coverage.toml"]
design = "designs/txs_top.json"
patience = 4

[files]
synth = "build/txs_top/synth.v"
odb = "build/txs_top/final.odb"
gds = "build/txs_top/final.gds"

# scan flops are swapped in and chained after synthesis; the functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/txs_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "txs_bank"
lef = "build/txs_top/bank/txs_bank.lef"
gds = "build/txs_bank/final.gds"
lib = { slow = "build/txs_top/bank/txs_bank_SS.lib", typical = "build/txs_top/bank/txs_bank_TT.lib", fast = "build/txs_top/bank/txs_bank_FF.lib" }
