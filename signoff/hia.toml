include = "signoff/hia.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hia.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/hia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hia_shift.sdc"]
