# Release 1.5: the reset mends, a metal-only change on the spares of the 1.4 top
include = "signoff/tce.limits.toml"
design = "designs/tce_resets.json"

[vars]
tile_views = "build/tce_tile_spares/views"

[files]
synth = "build/tce_resets/1_synth.v"
def = "build/tce_resets/6_final.def"
gds = "build/tce_resets/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tce.func.sdc", "constraints/tce_resets.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in layout"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]",
    "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
    "ahb_hwdata[15]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "The registers take word transfers alone, so haddr[1:0] and htrans[0] select nothing, and write data outside the register fields is ignored."

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_c", "u_control.busy_c", "u_regfile.req_h"]
reason = "Levels of the start handshake, each through a two-flop synchronizer in the other clock's domain."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage"]
reason = "The asynchronous core reset enters its own two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.reset_q"]
reason = "The core's internal reset reaches the fabric clock only through the register file's two-flop synchronizer, which makes BUSY read 1 while the core is in reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.counts_valid"]
reason = "Release 1.1: the flag that the held layer counts belong to a completed layer, through a two-flop synchronizer on the fabric clock."

[[crossing]]
scheme = "qualified"
from = ["u_counters.nonzero_count", "u_counters.cycle_count"]
to = ["u_regfile.taken_nonzero", "u_regfile.taken_cycles"]
reason = "Release 1.1: the counts are held in the core from the layer's end until the next layer starts, and are taken one fabric cycle after the acknowledge meets the request, when the synchronized counts_valid is 1."

[[crossing]]
scheme = "synchroniser"
from = ["spare_g008_flop"]
reason = "Release 1.4: the framing flag (u_feeder.framing of the RTL, the spare flop spare_g008_flop in the layout), a level that changes only at a taken beat or at the start of a layer, through a two-flop synchronizer on the fabric clock."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.shape_rows", "u_regfile.shape_columns", "u_regfile.shape_channels"]
to = ["u_control.layer_rows", "u_control.layer_columns", "u_control.layer_channels"]
reason = "The shape is held while the start request is high and is taken when the core sees the synchronized request."

[[macro]]
name = "tce_tile"
lef = "$tile_views/tce_tile.lef"
gds = "$tile_views/tce_tile.gds"
report = "build/tce_tile_spares/signoff_full/report.json"
lib = { slow = "$tile_views/tce_tile_ss.lib", typical = "$tile_views/tce_tile_tt.lib", fast = "$tile_views/tce_tile_ff.lib" }

[power]
sources.VDD = [
    ["M9", 25.0, 25.0],
    ["M9", 25.0, 75.0],
    ["M9", 25.0, 125.0],
    ["M9", 25.0, 175.0],
    ["M9", 25.0, 225.0],
    ["M9", 25.0, 275.0],
    ["M9", 75.0, 25.0],
    ["M9", 75.0, 75.0],
    ["M9", 75.0, 125.0],
    ["M9", 75.0, 175.0],
    ["M9", 75.0, 225.0],
    ["M9", 75.0, 275.0],
    ["M9", 125.0, 25.0],
    ["M9", 125.0, 75.0],
    ["M9", 125.0, 125.0],
    ["M9", 125.0, 175.0],
    ["M9", 125.0, 225.0],
    ["M9", 125.0, 275.0],
    ["M9", 175.0, 25.0],
    ["M9", 175.0, 75.0],
    ["M9", 175.0, 125.0],
    ["M9", 175.0, 175.0],
    ["M9", 175.0, 225.0],
    ["M9", 175.0, 275.0],
    ["M9", 225.0, 25.0],
    ["M9", 225.0, 75.0],
    ["M9", 225.0, 125.0],
    ["M9", 225.0, 175.0],
    ["M9", 225.0, 225.0],
    ["M9", 225.0, 275.0],
    ["M9", 275.0, 25.0],
    ["M9", 275.0, 75.0],
    ["M9", 275.0, 125.0],
    ["M9", 275.0, 175.0],
    ["M9", 275.0, 225.0],
    ["M9", 275.0, 275.0],
    ["M9", 325.0, 25.0],
    ["M9", 325.0, 75.0],
    ["M9", 325.0, 125.0],
    ["M9", 325.0, 175.0],
    ["M9", 325.0, 225.0],
    ["M9", 325.0, 275.0],
    ["M9", 375.0, 25.0],
    ["M9", 375.0, 75.0],
    ["M9", 375.0, 125.0],
    ["M9", 375.0, 175.0],
    ["M9", 375.0, 225.0],
    ["M9", 375.0, 275.0],
    ["M9", 425.0, 25.0],
    ["M9", 425.0, 75.0],
    ["M9", 425.0, 125.0],
    ["M9", 425.0, 175.0],
    ["M9", 425.0, 225.0],
    ["M9", 425.0, 275.0],
    ["M9", 475.0, 25.0],
    ["M9", 475.0, 75.0],
    ["M9", 475.0, 125.0],
    ["M9", 475.0, 175.0],
    ["M9", 475.0, 225.0],
    ["M9", 475.0, 275.0],
    ["M9", 525.0, 25.0],
    ["M9", 525.0, 75.0],
    ["M9", 525.0, 125.0],
    ["M9", 525.0, 175.0],
    ["M9", 525.0, 225.0],
    ["M9", 525.0, 275.0],
    ["M9", 575.0, 25.0],
    ["M9", 575.0, 75.0],
    ["M9", 575.0, 125.0],
    ["M9", 575.0, 175.0],
    ["M9", 575.0, 225.0],
    ["M9", 575.0, 275.0]
]
sources.VSS = [
    ["M9", 50.0, 50.0],
    ["M9", 50.0, 100.0],
    ["M9", 50.0, 150.0],
    ["M9", 50.0, 200.0],
    ["M9", 50.0, 250.0],
    ["M9", 100.0, 50.0],
    ["M9", 100.0, 100.0],
    ["M9", 100.0, 150.0],
    ["M9", 100.0, 200.0],
    ["M9", 100.0, 250.0],
    ["M9", 150.0, 50.0],
    ["M9", 150.0, 100.0],
    ["M9", 150.0, 150.0],
    ["M9", 150.0, 200.0],
    ["M9", 150.0, 250.0],
    ["M9", 200.0, 50.0],
    ["M9", 200.0, 100.0],
    ["M9", 200.0, 150.0],
    ["M9", 200.0, 200.0],
    ["M9", 200.0, 250.0],
    ["M9", 250.0, 50.0],
    ["M9", 250.0, 100.0],
    ["M9", 250.0, 150.0],
    ["M9", 250.0, 200.0],
    ["M9", 250.0, 250.0],
    ["M9", 300.0, 50.0],
    ["M9", 300.0, 100.0],
    ["M9", 300.0, 150.0],
    ["M9", 300.0, 200.0],
    ["M9", 300.0, 250.0],
    ["M9", 350.0, 50.0],
    ["M9", 350.0, 100.0],
    ["M9", 350.0, 150.0],
    ["M9", 350.0, 200.0],
    ["M9", 350.0, 250.0],
    ["M9", 400.0, 50.0],
    ["M9", 400.0, 100.0],
    ["M9", 400.0, 150.0],
    ["M9", 400.0, 200.0],
    ["M9", 400.0, 250.0],
    ["M9", 450.0, 50.0],
    ["M9", 450.0, 100.0],
    ["M9", 450.0, 150.0],
    ["M9", 450.0, 200.0],
    ["M9", 450.0, 250.0],
    ["M9", 500.0, 50.0],
    ["M9", 500.0, 100.0],
    ["M9", 500.0, 150.0],
    ["M9", 500.0, 200.0],
    ["M9", 500.0, 250.0],
    ["M9", 550.0, 50.0],
    ["M9", 550.0, 100.0],
    ["M9", 550.0, 150.0],
    ["M9", 550.0, 200.0],
    ["M9", 550.0, 250.0]
]

# The change starts from the routed top of release 1.4. Every cell stays in
# place with its size, class and fill. New wires lie on M2 to M6 and M1
# takes the landings of new V1 vias. No touched net has a shape on M7, so
# M7 and V6 are held with the layers above (Nihal-TCE Specification,
# Section 21).
[frozen]
start = "build/tce_framing/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M7", "V6", "M8", "V7", "M9", "V8"]
reason = "Release 1.5 is a metal-only change on the spares of release 1.4: the reset mends are three spares taken off their tie nets and pins moved between nets, and the touched nets are routed again on M2 to M6."

# Goals of the metal-only change (Nihal-TCE Specification, Section 21)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The figure counts each net whose wiring changed: the plan's nine touched
# nets, routed again, and the two tie nets whose wiring the used spares
# leave.
[[goal]]
figure = "nets_rerouted"
max = 11

# Release 1.4's 243.009044 mW and the change's share of 12.27 uW, derived
# from extraction (Nihal-TCE Specification, Section 21)
[[goal]]
figure = "power_mw"
max = 243.021314

[[fault]]
patch = "tests/faults/early_credit_last_row.patch"
build = "make rs-src"
fails = "bench:run/test=pressure"

[[fault]]
patch = "tests/faults/no_discard_after_core_reset.patch"
build = "make rs-src"
fails = "bench:run/test=core_reset,reset_streams"

[[fault]]
patch = "tests/faults/shape_cleared_by_fabric_reset.patch"
build = "make rs-src"
fails = "bench:run/test=reset_power_up,reset_framing,fabric_reset"

# Faults of the release 1.5 reset mends, each bringing back one part of
# release 1.4's behaviour
[[fault]]
patch = "eco/resets/faults/ready_cleared_with_loader.patch"
fails = "bench:run/test=core_reset,reset_streams"

[[fault]]
patch = "eco/resets/faults/ready_cleared_with_feeder.patch"
fails = "bench:run/test=core_reset,reset_streams"

[[fault]]
patch = "eco/resets/faults/busy_seen_kept_by_fabric_reset.patch"
fails = "bench:run/test=reset_power_up,reset_framing,fabric_reset"

[[fault]]
patch = "eco/resets/faults/loaded_only_while_busy.patch"
fails = "bench:run/test=reset_power_up,reset_framing,fabric_reset"

[[fault]]
patch = "eco/resets/faults/flag_cleared_with_busy.patch"
fails = "bench:run/test=reset_power_up,reset_framing,fabric_reset"
