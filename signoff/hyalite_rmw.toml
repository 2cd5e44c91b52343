# ------------------------------------------------------------------------------
# hyalite_rmw.toml
# Sign-off configuration of the merger block
# ------------------------------------------------------------------------------

include  = "signoff/hyalite_rmw.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/hyalite_rmw/1_synth.v"
odb   = "build/hyalite_rmw/6_final.odb"
gds   = "build/hyalite_rmw/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hyalite_rmw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hyalite_rmw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Functional ports in shift mode
# ------------------------------------------------------------------------------

# In shift mode every domain runs on clk_scan, and the functional ports are
# timed against it with the same budget as the scan ports.
[[timing.port]]
name      = ["fab_in_*", "cpl_*", "llr_*", "prg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

