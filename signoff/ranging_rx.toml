include = "signoff/ranging_rx.limits.toml"
design = "design.json"

# The layout folder; a run on a kept copy sets it with -D layout=FOLDER.
[vars]
layout = "build/ranging_rx"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tester drives and strobes the functional ports on scan_clk while it shifts.
[[timing.port]]
name = ["rx0_data*", "rx0_frame", "rx1_data*", "rx1_frame", "h*", "strm_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
