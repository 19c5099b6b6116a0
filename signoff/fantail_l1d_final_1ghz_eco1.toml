# Repair revision of the speed grade of 1 GHz: its function with the held maintenance fields and the invalidation
# mark mended, laid out again for a 1.0 ns core clock in the tile of the final (make ghz_eco1-final)
include = "signoff/fantail_l1d_final_1ghz.limits.toml"
design = "eco/design_ghz_eco1.json"

# The requirements' 3% of static IR drop is shared with the tile's grid above M7, whose drop adds to ours:
# the block takes 2% of it from its M7 pins (the specification, section Power grid).
[[goal]]
figure = "ir_drop_pct"
max = 2

# A new mask set for the same place in the core tile: the ports, the pin shapes, the pin order and the outline are
# those of the routed final of release 1.2, rebuilt from its tag in a tree of its own.
[frozen]
start = "build/eco1/start/fantail_l1d.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade's repair takes the final's place in the core tile, with new base layers of its own"

[files]
synth = "build/ghz_eco1/synth/fantail_l1d.v"
def = "build/ghz_eco1/flow/final/fantail_l1d.def"
gds = "build/ghz_eco1/flow/final/fantail_l1d.gds"

[[mode]]
name = "func"
sdc = ["ghz/constraints/fantail_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["ghz/constraints/fantail_l1d_shift.sdc"]

# The specification gives no driver or load at the ports. Every input is taken as driven by a BUFx2 of
# the kit, and every output as loading 4 fF, about one buffer input and 15 um of wire. In shift the
# functional and scan ports keep at least the LSU budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# Maintenance handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_maint.request$*"]
to = ["u_maint.u_request_sync.first_stage*"]
reason = "four-phase maintenance request, registered on clk_mnt, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_maint.ack$*"]
to = ["u_maint.u_ack_sync.first_stage*"]
reason = "acknowledge of the core domain into a two-flop synchronizer on clk_mnt"

[[crossing]]
scheme = "qualified"
from = ["u_maint.write_held$*", "u_maint.address_held*", "u_maint.write_data_held*"]
reason = "held on clk_mnt while the request crosses, and read on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_maint.read_data_held*"]
reason = "held on clk until the request falls, and loaded into mnt_rdata when the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_mnt_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two plain flops in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches eight chains between these ports"

# Forward disable
# The mutant draw has not reached the gated term, so these faults of the RTL patch are planted by hand. None of
# them changes the bytes that a load returns, only when it is answered, and each must still fail the bench.
[[fault]]
name = "gate_inverted"
patch = "tests/cases/eco1_gate_inverted.patch"
build = "make ghz_eco1_tree"
fails = "bench"

[[fault]]
name = "gate_dropped"
patch = "tests/cases/eco1_gate_dropped.patch"
build = "make ghz_eco1_tree"
fails = "bench"

[[fault]]
name = "allocate_ungated"
patch = "tests/cases/eco1_allocate_ungated.patch"
build = "make ghz_eco1_tree"
fails = "bench"

# Repair of the maintenance unit's held fields. Each fault puts back one half of the fault that the repair mends, so
# each case of the bench is seen to catch the cause that it was written for.
[[fault]]
name = "fields_follow_launch"
patch = "tests/cases/repair_fields_follow_launch.patch"
build = "make ghz_eco1_tree"
fails = "bench"

[[fault]]
name = "fields_reset"
patch = "tests/cases/repair_fields_reset.patch"
build = "make ghz_eco1_tree"
fails = "bench"

# Repair of the invalidation mark: the mark taken again by the store whose send is decided in the invalidation's cycle
[[fault]]
name = "mark_sending"
patch = "tests/cases/repair_mark_sending.patch"
build = "make ghz_eco1_tree"
fails = "bench"
