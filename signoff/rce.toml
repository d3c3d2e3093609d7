# -----------------------------------------------------------------------------
# rce.toml : sign-off configuration of the base revision
# -----------------------------------------------------------------------------

include = "signoff/rce.limits.toml"
design  = "design.json"

[files]
synth = "build/rce/synth/rce.v"
def   = "build/rce/final/rce.def"
gds   = "build/rce/final/rce.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "fakeram_256x64"

# =============================================================================
# Scan and crossings
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

# =============================================================================
# Power
# =============================================================================

# The package bumps are 16 um pads centred on the M9 straps, in one row at
# the die's mid-height, each rail's bumps 50 um apart. Each pad is modelled
# as three feed points along its strap: its centre and 8 um either side.
[power]
sources.VDD = [
    ["M9", 38.58, 22.24], ["M9", 38.58, 30.24], ["M9", 38.58, 38.24],
    ["M9", 88.58, 22.24], ["M9", 88.58, 30.24], ["M9", 88.58, 38.24],
    ["M9", 138.58, 22.24], ["M9", 138.58, 30.24], ["M9", 138.58, 38.24],
    ["M9", 188.58, 22.24], ["M9", 188.58, 30.24], ["M9", 188.58, 38.24],
    ["M9", 238.58, 22.24], ["M9", 238.58, 30.24], ["M9", 238.58, 38.24],
    ["M9", 288.58, 22.24], ["M9", 288.58, 30.24], ["M9", 288.58, 38.24],
]
sources.VSS = [
    ["M9", 13.58, 22.24], ["M9", 13.58, 30.24], ["M9", 13.58, 38.24],
    ["M9", 63.58, 22.24], ["M9", 63.58, 30.24], ["M9", 63.58, 38.24],
    ["M9", 113.58, 22.24], ["M9", 113.58, 30.24], ["M9", 113.58, 38.24],
    ["M9", 163.58, 22.24], ["M9", 163.58, 30.24], ["M9", 163.58, 38.24],
    ["M9", 213.58, 22.24], ["M9", 213.58, 30.24], ["M9", 213.58, 38.24],
    ["M9", 263.58, 22.24], ["M9", 263.58, 30.24], ["M9", 263.58, 38.24],
]
