# Release 1.3: spare cells in the free sites of the routed tile of release 1.2
include = "signoff/tce_tile.limits.toml"
design = "designs/tce_tile.json"

[files]
synth = "build/tce_tile/1_synth.v"
def = "build/tce_tile_spares/6_final.def"
gds = "build/tce_tile_spares/6_final.gds"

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

# The spares start from the routed database of release 1.2. Fill is taken out
# only where a spare stands, and every released cell, net and wire stays.
[frozen]
start = "build/tce_tile_recovery/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "Spare groups, their tie cells and tie nets, and the fill placed again beside them, all named spare_*, are added in free sites for later metal-only changes (Nihal-TCE Specification, Section 19). They carry no function: every spare input is tied low and every output is open."

# Goals of the spare stage (Nihal-TCE Specification, Section 19.6)
[[goal]]
figure = "cells_added"
max = 432

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The figure counts each new tie net as rerouted. Released nets keep their
# wires, which the layer items above hold to 0 changes outside spare_*.
[[goal]]
figure = "nets_rerouted"
max = 216

[[goal]]
figure = "power_mw"
max = 4.871056
