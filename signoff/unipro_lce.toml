include = ["signoff/unipro_lce.limits.toml"]

design = "design.json"

# core_clk and ls_clk come from one PLL with aligned rising edges, 4:1.
related_clocks = [["core_clk", "ls_clk"]]

# The layout is the flow's, after its ECO stage and the leakage recovery; another layout is judged
# with -D flow=FOLDER.
[vars]
flow = "build/flow/vt"

[files]
synth = "build/flow/synth/unipro_lce.v"
def = "$flow/final.def"
gds = "$flow/unipro_lce.gds"

# POWER WINDOW
# Power is averaged over the traffic of the workload run, from the first PHY word (80.5 ns) to the
# last record that leaves the block (2373.8 ns), rounded out to whole nanoseconds. make
# check-power-window finds both times in the run again.
[power]
from_ns = 80
to_ns = 2374

# SPEED GRADE
# Release 2.0 runs core_clk at 1.15 GHz, within the specification's longest period of 1.0 ns.
[[goal]]
figure = "period_core_clk_ns"
max = 0.8695

# LOGIC POWER
# Release 2.2 draws at most 90% of release 2.1's logic power in the window, 19.866 mW in run Power 01
# (the sign-off power group on the build of release 2.1's commit, with this window).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.879

# MODES
[[mode]]
name = "func_hs"
sdc = ["constraints/func_hs.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "func_ls"
sdc = ["constraints/func_ls.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc", "constraints/scan_ports.sdc"]

# The capture cycle of a stuck-at pattern. The specification's limits name only the three modes
# above, so this mode's clock and port budgets stand here, equal to the shift's.
[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc", "constraints/scan_ports.sdc"]

[[timing.clock]]
name = "core_clk"
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS SET BY THE FLOW
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "trig_*"
load_ff = 20

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock tree to another, transparent while the launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_*.wr_gray", "u_eb_*.rd_gray"]
reason = "Gray-coded pointers of the elastic buffers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_*.burst"]
reason = "burst levels of the front ends, which change once a burst"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_state.clock_word_last"]
to = ["u_deskew_dn.u_clock_word_sync.stage", "u_deskew_up.u_clock_word_sync.stage"]
gated_by = ["u_switch_dn.u_fe_rst.stage[1]", "u_switch_up.u_fe_rst.stage[1]"]
reason = "the line state's registered copy of each switch's clock selection, a level that changes once at each switch, into the front-end domain, cleared with the front end's own reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle", "u_regs.ack_toggle"]
reason = "request and answer toggles of the handshake between the register ring and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.stage[1]", "u_ring_node.u_core_reset.stage[1]"]
to = ["u_regs.u_ring_node_sync.stage", "u_regs.u_ring_core_sync.stage"]
reason = "reset state of the ring end of the handshake, synchronized into the core so that the core end leaves reset after the ring end"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch_*.word_request", "u_switch_*.u_word_enable_sync.stage[1]", "u_switch_*.word_toggle"]
reason = "word branch enable of each clock switch, its acknowledge, and the word-clock activity toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl"]
to = ["u_soft_dn.stage", "u_soft_up.stage"]
gated_by = ["u_switch_dn.u_fe_rst.stage[1]", "u_switch_up.u_fe_rst.stage[1]"]
reason = "front-end soft reset bits, held by software, cleared with the front end's own reset"

[[crossing]]
scheme = "qualified"
from = ["u_eb_dn.mem", "u_eb_up.mem"]
reason = "elastic buffer entries, read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request words, held until the core has seen the request toggle through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_regs.ack_rdata"]
to = ["u_ring_node.answer_data"]
reason = "The core sets the answer word a cycle before it flips the answer toggle, and holds it until the next request. The ring node copies it into answer_data as the request header leaves, and sends the copy only if the toggle had passed its synchronizer by then (idle). Otherwise the header carries the error flag. The copy is loaded at every header, so its enable does not follow from the synchronizer."

[[crossing]]
scheme = "other"
from = ["u_switch_dn.word_hold", "u_switch_up.word_hold"]
to = ["u_switch_dn.u_gate_word.u_icg.ENA", "u_switch_up.u_gate_word.u_icg.ENA"]
reason = "word_hold rises with word_request, so the gate opens only after the word-domain synchronizer. It falls while the word clock is stopped low, with the gate latch holding the output low, or at a core reset, which clears it while the word clock may run. The gate latch takes that fall only while the word clock is low, so the gated clock ends after a whole high phase, and the front end that it clocks is then held in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage", "u_rst_ls.stage", "u_ring_node.u_core_reset.stage"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage", "u_regs.u_ring_reset.stage"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]"]
reason = "the front ends and word domains leave reset after the core, through their own reset synchronizers"
