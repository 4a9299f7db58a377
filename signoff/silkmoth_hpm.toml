include = "signoff/silkmoth_hpm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/silkmoth_hpm.v"
def = "build/flow/final/silkmoth_hpm.def"
gds = "build/flow/final/silkmoth_hpm.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/silkmoth_hpm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/silkmoth_hpm.sdc"]
