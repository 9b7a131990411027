include = "signoff/beam_searcher.limits.toml"
design = "design.json"
patience = 4

[vars]
# The flow's work folder; another run's folder is given by -D flow=...
flow = "build/flow"
# The flow variant whose layout is judged: base, or eco after the ECO stage (make eco)
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/beam_searcher/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/beam_searcher/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/beam_searcher/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2 recovers power on the same workload: at most 63.0 mW at the typical corner in func, 20%
# below release 1.1's 78.9 mW (run signoff-1.1-clean), with the function of 1.1 unchanged
[[goal]]
figure = "power_mw"
max = 63.0

# The top bench holds its twelve runs in design.json; this run fills both lane FIFOs over a slot start
[[extra_bench]]
top = "beam_searcher_tb"
files = ["tb/beam_searcher_tb.sv"]
plusargs = ["+test=fifo_full_release"]

# The word gap and lane skew cases of release 1.3: a gap that hides a slot_start, an outage from the
# subframe gap, and lanes 221 chips apart after one missed midamble
[[extra_bench]]
top = "beam_searcher_tb"
files = ["tb/beam_searcher_tb.sv"]
plusargs = ["+test=word_gap", "+test=lane_skew"]

# The completion lifetime and loss flag cases of release 1.4: a lane left unaligned for a subframe by a word
# gap, a lane reset or a stream error while its completion waits, and an outage of both lanes while a slot runs
[[extra_bench]]
top = "beam_searcher_tb"
files = ["tb/beam_searcher_tb.sv"]
plusargs = ["+test=stale_gap", "+test=stale_reset", "+test=stale_error", "+test=outage_loss"]

# The same bench with the memory enable and reset value rules of tests/extra/design_rules.sv bound in.
# The clear case is the shortest run that reads and writes all eight SRAMs, and the resets run has the
# core resets that begin with a falling edge, which the reset value rule judges.
[[extra_bench]]
top = "beam_searcher_tb"
files = ["tb/beam_searcher_tb.sv", "tests/extra/design_rules.sv"]
plusargs = ["+test=clear", "+test=resets"]

# The same bench with the SLOT_CYCLES rule of tests/extra/slot_cycles.sv bound in. In the slot_wait case
# the midambles of each slot complete while the slot before it still runs.
[[extra_bench]]
top = "beam_searcher_tb"
files = ["tb/beam_searcher_tb.sv", "tests/extra/slot_cycles.sv"]
plusargs = ["+test=slot_wait"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en and scan_mode are 0 in functional use"

# Clock-domain crossings (doc/interface.rst, Clocks and resets; doc/plan.rst, Clocking)

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_fifo.write_gray", "u_lane0.u_fifo.write_binary[3]", "u_lane1.u_fifo.write_gray", "u_lane1.u_fifo.write_binary[3]", "u_lane0.u_fifo.read_gray", "u_lane0.u_fifo.read_binary[3]", "u_lane1.u_fifo.read_gray", "u_lane1.u_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers, one register bit into each synchronizer (three stages lane to core, two core to lane); the top Gray bit is the top binary bit's register"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request", "u_control_port.core_acknowledge", "u_control_port.u_request_sync.q"]
reason = "control port handshake: the request level crosses into the core, and the acknowledge level (core_acknowledge, the top bit of the handshake state) and the core's synchronized request cross back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.u_fifo.storage"]
to = ["u_lane0.u_fifo.word_data", "u_lane0.u_fifo.word_lost"]
reason = "FIFO words, written a full synchronizer delay before the synchronized write pointer lets the core read them"

[[crossing]]
scheme = "qualified"
from = ["u_lane1.u_fifo.storage"]
to = ["u_lane1.u_fifo.word_data", "u_lane1.u_fifo.word_lost"]
reason = "FIFO words, written a full synchronizer delay before the synchronized write pointer lets the core read them"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.request_write", "u_control_port.request_address", "u_control_port.request_wdata"]
to = ["u_control_port.access_write", "u_control_port.access_address", "u_control_port.access_wdata"]
reason = "control access loaded as the request level rises and held, whatever the control reset and the pins do, until the control side sees that the core's synchronized request has fallen; the core takes it only on that synchronized request, two core cycles or more after it was loaded"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.core_rdata"]
to = ["u_control_port.ctrl_rdata"]
reason = "read data held stable in the core while the acknowledge is high; the control side takes it on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_lane0_reset.stage", "u_lane1_reset.stage"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
from = ["lane0_rst_n"]
to = ["u_lane0_reset.stage", "u_lane0_clear_sync.stage"]
reason = "lane 0 reset: released through the lane's synchronizer, and taken into the core as a synchronized clear"

[[crossing]]
scheme = "reset"
from = ["lane1_rst_n"]
to = ["u_lane1_reset.stage", "u_lane1_clear_sync.stage"]
reason = "lane 1 reset: released through the lane's synchronizer, and taken into the core as a synchronized clear"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset.stage", "u_ctrl_clear_sync.stage"]
reason = "control reset: released through the control synchronizer, and taken into the core as a synchronized clear"
