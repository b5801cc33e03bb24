# ------------------------------------------------------------------
# hlb_compact.toml -- sign-off configuration of the compact derivative
# ------------------------------------------------------------------

include = "signoff/hlb_compact.limits.toml"
design  = "lowpower/design.json"

# The timing audit behind the sdc, exceptions, clocks and constrained checks
# took 31 to 38 minutes a configuration on the release machine (run r17),
# and 32 minutes on this layout (run r20), against the 60-minute time-out. Every tool's time-out is tripled, so the
# verdict does not rest on the machine.
patience = 3

[vars]
synth_dir = "build/lowpower/synth"
flow_dir  = "build/compact/flow"

[files]
synth = "$synth_dir/hlb.v"
def   = "$flow_dir/7_eco.def"
gds   = "$flow_dir/7_eco.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1g.sdc"]

# ------------------------------------------------------------------
# Macros and their simulation models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/lowpower/src/sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/lowpower/src/sim/fakeregfile_128x64.v"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_level", "u_regs.ack_level", "u_core_reset_sync.stage2"]
reason = "request and acknowledge levels of the register handshake, and the core reset state seen by the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_write", "u_regs.request_address", "u_regs.request_data"]
reason = "request word held stable by the register domain while its request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_read_data"]
to     = ["u_regs.reg_rdata"]
reason = "read word held stable by the core domain while its acknowledge level is high"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["core*_grant_retry"]
reason = "the grant retry bit is reserved and always 0, because the waiter table has one entry per port and thread and never fills"

# ------------------------------------------------------------------
# Own abstract and pin order: the built views equal the committed ones
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/compact/hlb.lef"
built     = "build/compact/handoff/hlb.lef"

[[rebuilt]]
committed = "views/compact/hlb_pin_order.txt"
built     = "build/compact/handoff/hlb_pin_order.txt"

# ------------------------------------------------------------------
# Goals of the specification that the bench measures
# ------------------------------------------------------------------

[[goal]]
figure = "bench_full_in_cycles_per_header"
max    = 4.0

[[goal]]
figure = "bench_full_out_cycles_per_header"
max    = 4.0

# Worst workload and ring-full figures over the bench seeds 1 to 32
[[goal]]
figure = "bench_seeds_worst_in_cycles_per_header"
max    = 4.0

[[goal]]
figure = "bench_seeds_worst_out_cycles_per_header"
max    = 4.0

[[goal]]
figure = "bench_seeds_worst_full_in_cycles_per_header"
max    = 4.0

[[goal]]
figure = "bench_seeds_worst_full_out_cycles_per_header"
max    = 4.0

# Latencies of the 1 GHz grade, HLB Interface, section 4.4
[[goal]]
figure = "bench_max_read_latency_cycles"
min    = 5
max    = 5

[[goal]]
figure = "bench_max_release_latency_cycles"
min    = 4
max    = 4
