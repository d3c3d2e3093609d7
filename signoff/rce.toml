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
