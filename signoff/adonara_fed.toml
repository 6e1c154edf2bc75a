# ==============================================================================
# adonara_fed.toml
# Sign-off configuration of the revision A block
# ==============================================================================

include = "signoff/adonara_fed.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/adonara_fed/1_synth.v"
odb   = "build/adonara_fed/6_final.odb"
gds   = "build/adonara_fed/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/adonara_fed.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/adonara_fed.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adonara_fed.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, as the specification's test budgets
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

# Every port in the test modes
[[timing.port]]
name      = "*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"
