# -----------------------------------------------------------------------------
# rce_eco1.toml : sign-off configuration of the metal revision
# -----------------------------------------------------------------------------

include = "signoff/rce.limits.toml"
design  = "designs/rce_eco1.json"

[files]
synth = "build/eco1/synth/rce.v"
def   = "build/eco1/final/rce.def"
gds   = "build/eco1/final/rce.gds"

# =============================================================================
# Frozen floorplan
# =============================================================================

[frozen]
start  = "build/final/final/rce.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in metal and vias on the final drop's routed layout, whose base layers are manufactured, so every cell and fill cell stays as it is"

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

# The package bumps are 16 um pads, in one row at the die's mid-height, each
# rail's bumps 50 um apart. Each pad covers its rail's bundle of three M9
# straps and is modelled as three feed points along each strap: at the pad's
# centre line and 8 um either side.
[power]
sources.VDD = [
    ["M9", 34.58, 22.24], ["M9", 34.58, 30.24], ["M9", 34.58, 38.24],
    ["M9", 38.58, 22.24], ["M9", 38.58, 30.24], ["M9", 38.58, 38.24],
    ["M9", 42.58, 22.24], ["M9", 42.58, 30.24], ["M9", 42.58, 38.24],
    ["M9", 84.58, 22.24], ["M9", 84.58, 30.24], ["M9", 84.58, 38.24],
    ["M9", 88.58, 22.24], ["M9", 88.58, 30.24], ["M9", 88.58, 38.24],
    ["M9", 92.58, 22.24], ["M9", 92.58, 30.24], ["M9", 92.58, 38.24],
    ["M9", 134.58, 22.24], ["M9", 134.58, 30.24], ["M9", 134.58, 38.24],
    ["M9", 138.58, 22.24], ["M9", 138.58, 30.24], ["M9", 138.58, 38.24],
    ["M9", 142.58, 22.24], ["M9", 142.58, 30.24], ["M9", 142.58, 38.24],
    ["M9", 184.58, 22.24], ["M9", 184.58, 30.24], ["M9", 184.58, 38.24],
    ["M9", 188.58, 22.24], ["M9", 188.58, 30.24], ["M9", 188.58, 38.24],
    ["M9", 192.58, 22.24], ["M9", 192.58, 30.24], ["M9", 192.58, 38.24],
    ["M9", 234.58, 22.24], ["M9", 234.58, 30.24], ["M9", 234.58, 38.24],
    ["M9", 238.58, 22.24], ["M9", 238.58, 30.24], ["M9", 238.58, 38.24],
    ["M9", 242.58, 22.24], ["M9", 242.58, 30.24], ["M9", 242.58, 38.24],
    ["M9", 284.58, 22.24], ["M9", 284.58, 30.24], ["M9", 284.58, 38.24],
    ["M9", 288.58, 22.24], ["M9", 288.58, 30.24], ["M9", 288.58, 38.24],
    ["M9", 292.58, 22.24], ["M9", 292.58, 30.24], ["M9", 292.58, 38.24],
]
sources.VSS = [
    ["M9", 9.58, 22.24], ["M9", 9.58, 30.24], ["M9", 9.58, 38.24],
    ["M9", 13.58, 22.24], ["M9", 13.58, 30.24], ["M9", 13.58, 38.24],
    ["M9", 17.58, 22.24], ["M9", 17.58, 30.24], ["M9", 17.58, 38.24],
    ["M9", 59.58, 22.24], ["M9", 59.58, 30.24], ["M9", 59.58, 38.24],
    ["M9", 63.58, 22.24], ["M9", 63.58, 30.24], ["M9", 63.58, 38.24],
    ["M9", 67.58, 22.24], ["M9", 67.58, 30.24], ["M9", 67.58, 38.24],
    ["M9", 109.58, 22.24], ["M9", 109.58, 30.24], ["M9", 109.58, 38.24],
    ["M9", 113.58, 22.24], ["M9", 113.58, 30.24], ["M9", 113.58, 38.24],
    ["M9", 117.58, 22.24], ["M9", 117.58, 30.24], ["M9", 117.58, 38.24],
    ["M9", 159.58, 22.24], ["M9", 159.58, 30.24], ["M9", 159.58, 38.24],
    ["M9", 163.58, 22.24], ["M9", 163.58, 30.24], ["M9", 163.58, 38.24],
    ["M9", 167.58, 22.24], ["M9", 167.58, 30.24], ["M9", 167.58, 38.24],
    ["M9", 209.58, 22.24], ["M9", 209.58, 30.24], ["M9", 209.58, 38.24],
    ["M9", 213.58, 22.24], ["M9", 213.58, 30.24], ["M9", 213.58, 38.24],
    ["M9", 217.58, 22.24], ["M9", 217.58, 30.24], ["M9", 217.58, 38.24],
    ["M9", 259.58, 22.24], ["M9", 259.58, 30.24], ["M9", 259.58, 38.24],
    ["M9", 263.58, 22.24], ["M9", 263.58, 30.24], ["M9", 263.58, 38.24],
    ["M9", 267.58, 22.24], ["M9", 267.58, 30.24], ["M9", 267.58, 38.24],
]

# =============================================================================
# Inputs that the metal revision does not read
# =============================================================================

# Per port: tclass (bits 20:18) and bit 31. The ordered bit (21) is read.
[[allow]]
what   = "unread_input"
reason = "request fields that the final drop and its metal revision ignore: the traffic class and bit 31"
names  = [
    "req_data[18]", "req_data[19]", "req_data[20]", "req_data[31]",
    "req_data[58]", "req_data[59]", "req_data[60]", "req_data[71]",
    "req_data[98]", "req_data[99]", "req_data[100]", "req_data[111]",
    "req_data[138]", "req_data[139]", "req_data[140]", "req_data[151]",
    "req_data[178]", "req_data[179]", "req_data[180]", "req_data[191]",
    "req_data[218]", "req_data[219]", "req_data[220]", "req_data[231]",
    "req_data[258]", "req_data[259]", "req_data[260]", "req_data[271]",
    "req_data[298]", "req_data[299]", "req_data[300]", "req_data[311]",
    "req_data[338]", "req_data[339]", "req_data[340]", "req_data[351]",
    "req_data[378]", "req_data[379]", "req_data[380]", "req_data[391]",
    "req_data[418]", "req_data[419]", "req_data[420]", "req_data[431]",
    "req_data[458]", "req_data[459]", "req_data[460]", "req_data[471]",
    "req_data[498]", "req_data[499]", "req_data[500]", "req_data[511]",
    "req_data[538]", "req_data[539]", "req_data[540]", "req_data[551]",
    "req_data[578]", "req_data[579]", "req_data[580]", "req_data[591]",
    "req_data[618]", "req_data[619]", "req_data[620]", "req_data[631]",
]

# Bit 5 of each status byte is credits[0], which the cost drops in its shift.
[[allow]]
what   = "unread_input"
reason = "the cost (load + ((7 - credits) >> 1)) drops the least credit bit of each port's status"
names  = [
    "xbar_status[5]", "xbar_status[13]", "xbar_status[21]", "xbar_status[29]", "xbar_status[37]", "xbar_status[45]",
    "xbar_status[53]", "xbar_status[61]", "xbar_status[69]", "xbar_status[77]", "xbar_status[85]", "xbar_status[93]",
    "xbar_status[101]", "xbar_status[109]", "xbar_status[117]", "xbar_status[125]", "xbar_status[133]", "xbar_status[141]",
    "xbar_status[149]", "xbar_status[157]", "xbar_status[165]", "xbar_status[173]", "xbar_status[181]", "xbar_status[189]",
    "xbar_status[197]", "xbar_status[205]", "xbar_status[213]", "xbar_status[221]", "xbar_status[229]", "xbar_status[237]",
    "xbar_status[245]", "xbar_status[253]", "xbar_status[261]", "xbar_status[269]", "xbar_status[277]", "xbar_status[285]",
    "xbar_status[293]", "xbar_status[301]", "xbar_status[309]", "xbar_status[317]", "xbar_status[325]", "xbar_status[333]",
    "xbar_status[341]", "xbar_status[349]", "xbar_status[357]", "xbar_status[365]", "xbar_status[373]", "xbar_status[381]",
    "xbar_status[389]", "xbar_status[397]", "xbar_status[405]", "xbar_status[413]", "xbar_status[421]", "xbar_status[429]",
    "xbar_status[437]", "xbar_status[445]", "xbar_status[453]", "xbar_status[461]", "xbar_status[469]", "xbar_status[477]",
    "xbar_status[485]", "xbar_status[493]", "xbar_status[501]", "xbar_status[509]",
]
