# ------------------------------------------------------------------
# hlb.toml -- sign-off configuration of the HLB block
# ------------------------------------------------------------------

include = "signoff/hlb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/hlb.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros and their simulation models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Scan, inserted in layout
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement; scan_en is 0 in the functional mode"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"
