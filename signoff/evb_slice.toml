include = "signoff/evb_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/evb_slice/synth.v"
odb = "build/evb_slice/final.odb"
gds = "build/evb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_slice_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
