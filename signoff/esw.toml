include = "signoff/esw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/esw/synth/esw.v"
def = "build/esw/final/esw.def"
gds = "build/esw/final/esw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esw_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
