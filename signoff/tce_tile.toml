include = "signoff/tce_tile.limits.toml"
design = "designs/tce_tile.json"

[files]
synth = "build/tce_tile/1_synth.v"
def = "build/tce_tile/6_final.def"
gds = "build/tce_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in layout"

[[timing.port]]
name = "*"
input_ns = [0.1, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tok_*"
input_ns = [0.1, 0.55]

[[timing.port]]
name = "wbus_*"
input_ns = [0.1, 0.55]

[[timing.port]]
name = "exp_advance"
input_ns = [0.05, 0.4]

[[timing.port]]
name = "reset"
input_ns = [0.05, 0.4]

[[timing.port]]
name = "exp_data*"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "exp_valid"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
