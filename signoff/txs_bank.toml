include = "signoff/txs_bank.limits.toml"
design = "designs/txs_bank.json"

[files]
synth = "build/txs_bank/1_synth.v"
odb = "build/txs_bank/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/txs_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
