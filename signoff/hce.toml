include = "signoff/hce.limits.toml"
design = "design.json"

# The flow's work folder, build/hce unless make was given another BUILD.
[vars]
build = "build/hce"

[files]
synth = "$build/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# ECO ON THE FINAL DATABASE
# The ECO adds hold buffers and routes only the nets that it changed, so
# its result is compared with the final database before it.
[frozen]
start = "$build/final.odb"
keep = ["placement", "pins", "outline", "clock_tree"]
except = ["tx_context_macros_leaf_18_trim", "tx_context_macros_leaf_18"]
reason = "the ECO removes the trim buffer in front of TX bank 2's clock leaf buffer, which then takes the trim buffer's input net, so that the bank is clocked within 15 ps of its scheduled arrival at SS. The leaf buffer keeps its cell and place"

# MODES
# The functional constraints are constraints/hce_func.sdc with
# eco/reset_rise.patch and eco/bridge_bounds.patch, which make applies to a
# copy.
[[mode]]
name = "func"
sdc = ["$build/eco/hce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_shift.sdc"]

# RESET INPUTS
# The specification gives the reset inputs no budget. Their rise is timed
# like any other input of its clock, and these are the NIC's shares that
# the functional constraints give it (integration notes, Port budgets).
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rst_hst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite subordinate takes every beat as a single access, has no protection levels and answers IDLE and BUSY alike, so only htrans[1] is read"

# RESETS
# In shift, scan_mode holds every domain reset released through the bypass
# of hce_reset_sync and the tester keeps the reset inputs high; signoff
# searches no crossing in shift, so one entry serves both modes.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hst_n", "rst_fab_n"]
reason = "outside resets. Each falls at any time and is sampled by a flop of its domain's hce_reset_sync, which gates the handshake outputs. That flop and a second one behind it hold the first clear, whatever the input does then. The NIC releases each from a register on the domain's clock (integration notes, Resets), and the rise ends the clear of every register of the domain directly, so the SDC times the rise like any other input of that clock, with setup and hold against the mean clock arrival. Every register then leaves its clear at the first edge after the one that launched the rise. In shift, scan_mode holds every domain reset released through the bypass, and the tester keeps the reset inputs high"

# REGISTER BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["csr.request$*"]
to = ["csr.request_sync.first_stage$*"]
reason = "bridge request level from clk_fab, held until the acknowledge is seen or until a fab reset withdraws it. Its bound and the acknowledge's, 400 ps each, make the acknowledge of a withdrawn request fall at the fab side's first stage before the fab side samples the answer to its first request after the reset, at R+2 (specification, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["csr.request_address*", "csr.request_write$*", "csr.request_data*"]
reason = "request address, write flag and data, loaded with or before the request and held until its acknowledge falls, or after a fab reset until R+1, which the request's bound keeps about 700 ps after the core side's last sample of a withdrawn request. The core side takes them at one edge, two edges after request_sync's first stage has taken the request"

[[crossing]]
scheme = "synchroniser"
from = ["csr.acknowledge$*"]
to = ["csr.acknowledge_sync.first_stage$*"]
reason = "bridge acknowledge level from clk_core, held until the request is seen to fall. After a fab reset the fab side waits two edges and then sends no request while the synchronized acknowledge is high, and the two crossing bounds make a withdrawn request's acknowledge fall at the first stage before R+2, so it is never taken as an answer"

[[crossing]]
scheme = "qualified"
from = ["csr.acknowledge_data*"]
reason = "read data, loaded one edge before the acknowledge rises and held until the core side takes the next request. The fab side takes it only after acknowledge_sync has passed the acknowledge of its own request"

[[crossing]]
scheme = "synchroniser"
from = ["core_active$*"]
to = ["csr.core_active_sync.first_stage$*"]
reason = "core active level, which changes only at a core reset and at the end of the context sweep"

# POWER
# Power and IR drop are taken over the full-rate window of the workload run,
# where both directions carry one header a cycle.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
