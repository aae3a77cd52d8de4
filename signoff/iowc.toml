# Top level sign-off
include = "signoff/iowc.limits.toml"
design = "designs/iowc.json"

[files]
synth = "build/iowc/synth/iowc.v"
odb = "build/iowc/final/iowc.odb"
gds = "build/iowc/final/iowc.gds"

# Bank memories, simulated inside the bank's RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Fabric receive buffer and ordering queues
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
