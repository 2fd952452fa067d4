include = ["signoff/bawku_tg.limits.toml", "signoff/bawku_tg.bumps.toml"]
design = "$design"
patience = 3

# Power over the whole workload run, for the run records beside the
# sign-off figure of signoff/bawku_tg.toml, which is judged in the sustained
# window alone. Only its power check is run (make power-whole-run).
[vars]
build = "bawku_tg"
design = "design.json"

[files]
synth = "build/$build/synth.v"
def = "build/$build/6_final.def"
gds = "build/$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bawku_tg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bawku_tg_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
