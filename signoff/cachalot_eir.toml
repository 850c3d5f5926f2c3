include = ["signoff/cachalot_eir.limits.toml", "signoff/cachalot_eir.$workload.toml", "signoff/cachalot_eir.bumps.toml"]
name = "cachalot_eir$variant"
design = "design.json"
patience = 4

# WORKLOADS
# The functional workload is the default. The shift workload runs as -D workload=shift -D variant=-shift.
[vars]
views = "build/lookup_partition/views"
workload = "func"
variant = ""

[files]
synth = "build/cachalot_eir/synth.v"
odb = "build/cachalot_eir/final.odb"
gds = "build/cachalot_eir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cachalot_eir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cachalot_eir.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "lookup_partition"
lef = "$views/lookup_partition.lef"
gds = "build/lookup_partition/final.gds"
lib = { slow = "$views/lookup_partition_slow.lib", fast = "$views/lookup_partition_fast.lib", typical = "$views/lookup_partition_typical.lib" }

# PORTS
# Drivers and loads as derived in the specification, section "Drivers and loads".
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# In the functional mode the scan pins carry no data; they keep a delay so that nothing is unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit registers by byte, so the two low address bits select nothing"

# SYNTHESIS
# Every state that after_write takes (drain, walk start, walk read) is odd, so synthesis ties its bit 0 to 1.
[[retimed]]
registers = ["u_insert_engine.after_write"]
reason = "synthesis replaces after_write's bit 0, which every assignment sets to 1, by a constant"

# CROSSINGS
# The scan outputs are timed against clk in the functional mode, where they carry no data. A chain that ends on a
# register-port flop therefore shows a crossing to them, which comes first here.
[[crossing]]
scheme = "other"
from = ["u_reg_bridge.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries no data in the functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin asserts asynchronously and is released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level", "u_reg_bridge.ack_level", "u_reg_bridge.reset_notice", "u_reg_bridge.notice_taken"]
reason = "the four-phase handshake's request and acknowledge levels and the core reset notice and its return, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_write", "u_reg_bridge.hold_wdata", "u_reg_bridge.hold_rdata"]
reason = "held stable while the request or acknowledge level stands, and captured on that level's synchronised edge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's bit where a top chain passes from one pair's shift clock to the next, and at the head of each top chain until its first flop has sampled"
