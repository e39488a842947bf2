include = "signoff/tce.limits.toml"
design = "designs/tce.json"

[vars]
tile_views = "build/tce_tile/views"

[files]
synth = "build/tce/1_synth.v"
def = "build/tce/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/tce.func.sdc"]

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

[[macro]]
name = "tce_tile"
lef = "$tile_views/tce_tile.lef"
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
    ["M9", 575.0, 275.0],
    ["M9", 625.0, 25.0],
    ["M9", 625.0, 75.0],
    ["M9", 625.0, 125.0],
    ["M9", 625.0, 175.0],
    ["M9", 625.0, 225.0],
    ["M9", 625.0, 275.0]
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
    ["M9", 550.0, 250.0],
    ["M9", 600.0, 50.0],
    ["M9", 600.0, 100.0],
    ["M9", 600.0, 150.0],
    ["M9", 600.0, 200.0],
    ["M9", 600.0, 250.0],
    ["M9", 650.0, 50.0],
    ["M9", 650.0, 100.0],
    ["M9", 650.0, 150.0],
    ["M9", 650.0, 200.0],
    ["M9", 650.0, 250.0]
]

# Faults of the plan's first draft, each caught by a run of the testbench
[[fault]]
patch = "tests/faults/early_credit_last_row.patch"
fails = "bench:run/test=pressure"

[[fault]]
patch = "tests/faults/no_discard_after_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/shape_cleared_by_fabric_reset.patch"
fails = "bench:run/test=fabric_reset"
