include = "signoff/gossamer_lbt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gossamer_lbt/synth.v"
odb = "build/gossamer_lbt/final.odb"
gds = "build/gossamer_lbt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
