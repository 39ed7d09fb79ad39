# Cupola-SSU A0: implementation settings for sign-off
include = "signoff/cupola_ssu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Staging banks and index queue: the kit's typical-only views, own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
