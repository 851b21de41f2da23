include = "signoff/txs_top.limits.toml"
design = "designs/txs_top.json"
patience = 4

[files]
synth = "build/txs_top/1_synth.v"
odb = "build/txs_top/3_place.odb"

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
lef = "build/txs_bank/views/txs_bank.lef"
lib = { slow = "build/txs_bank/views/txs_bank_SS.lib", typical = "build/txs_bank/views/txs_bank_TT.lib", fast = "build/txs_bank/views/txs_bank_FF.lib" }
