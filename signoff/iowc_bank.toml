# Bank partition sign-off
include = "signoff/iowc_bank.limits.toml"
design = "designs/iowc_bank.json"

[files]
synth = "build/iowc_bank/synth/iowc_bank.v"
odb = "build/iowc_bank/final/iowc_bank.odb"
gds = "build/iowc_bank/final/iowc_bank.gds"

# Data columns and tag store
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
