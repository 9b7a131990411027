# Sign-off of release 1.1: the loss flag ECO on release 1.0's final layout (eco/eco1)
include = "signoff/beam_searcher_eco1.limits.toml"
# The patched copy that make eco1-src writes (eco/eco1/eco1.mk)
design = "build/eco1/design.json"
patience = 4

[vars]
# The flow's work folder; another run's folder is given by -D flow=...
flow = "build/flow"
variant = "eco1"

[files]
# The patched RTL through 1.0's synthesis settings
synth = "$flow/results/ihp-sg13g2/beam_searcher/eco1/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/beam_searcher/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/beam_searcher/$variant/6_final.gds"

# Against release 1.0's final layout. The ECO adds cells, rewires the D pins of four registers, and
# removes the old cones of those pins; nothing of 1.0 moves, and the clock tree keeps its cells and places.
[frozen]
start = "$flow/results/ihp-sg13g2/beam_searcher/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # cells of the copied cones, their ties and taps, the added clock leaf buffer and the repair rounds'
  # buffers
  "eco_lost_*",
  # the six new registers, scan flops on the core clock tree
  "u_streamer/lost_flag*", "u_streamer/entry_lost*", "u_streamer/header*22*", "u_sequencer/skipped_carrier*",
  # the old cones of skid_data[22], result_tdata[22] and core_rdata[1:0], left without loads
  "u_control_port/_947_",
  "u_control_port/_948_",
  "u_control_port/_949_",
  "u_control_port/_950_",
  "u_control_port/_951_",
  "u_control_port/_952_",
  "u_control_port/_953_",
  "u_control_port/_954_",
  "u_register_file/_2513_",
  "u_register_file/_2515_",
  "u_register_file/_2516_",
  "u_register_file/_2518_",
  "u_register_file/_2520_",
  "u_register_file/_2521_",
  "u_register_file/_2522_",
  "u_register_file/_2523_",
  "u_register_file/_2525_",
  "u_register_file/_2526_",
  "u_register_file/_2528_",
  "u_register_file/_2530_",
  "u_register_file/_2531_",
  "u_register_file/_2532_",
  "u_register_file/_2533_",
  "u_register_file/_2535_",
  "u_register_file/_2536_",
  "u_register_file/_2538_",
  "u_register_file/_2539_",
  "u_register_file/_2540_",
  "u_register_file/_2541_",
  "u_register_file/_2542_",
  "u_register_file/_2543_",
  "u_register_file/_2544_",
  "u_register_file/_2545_",
  "u_register_file/_2547_",
  "u_register_file/_2548_",
  "u_register_file/_2549_",
  "u_register_file/_2550_",
  "u_register_file/_2551_",
  "u_register_file/_2552_",
  "u_streamer/_2915_",
  "u_streamer/_2916_",
  "u_streamer/_2917_",
  "u_streamer/_2918_",
  "u_streamer/_2919_",
  "u_streamer/_2920_",
  "u_streamer/_2921_",
  "u_streamer/_2922_",
  "u_streamer/_2923_",
  "u_streamer/_2924_",
  "u_streamer/_2925_",
  "u_streamer/_2926_",
  "u_streamer/_2927_",
  "u_streamer/_2928_",
  "u_streamer/_2929_",
  "u_streamer/_2930_",
  "u_streamer/_2931_",
  "u_streamer/_3189_",
  "u_streamer/_3190_",
  "u_streamer/_3191_",
  "u_streamer/_3192_",
]
reason = "release 1.1 adds the loss flag (doc/plan.rst, Release 1.1): the new registers and the cones copied from the patched netlist are added, the old cones of the four registers whose next state changes are removed"

# Bounds of the change. The patch adds 316 cells: 299 of the copied cones, the 6 new registers, 10 taps
# that keep 1.0 signals within the fanout limit, and the added clock leaf buffer; 84 more leave room for
# buffers of the repair rounds. It removes the 60 cells of the four old cones, and neither moves nor
# resizes any cell of 1.0. It changes the pins of about 460 nets (the cones, their 1.0 inputs, the
# taps, two clock leaves and the scan chain), and the router reroutes neighbours with them: 674 nets in
# all in the development run, so the bound is 900.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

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

# The top bench holds its twelve runs in design.json; this run fills both lane FIFOs over a slot start
[[extra_bench]]
top = "beam_searcher_tb"
files = ["build/eco1/src/tb/beam_searcher_tb.sv"]
plusargs = ["+test=fifo_full_release"]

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
from = ["u_control_port.request", "u_control_port.core_acknowledge"]
reason = "control port handshake: the request level crosses into the core and the acknowledge level back, each through a two-stage synchronizer"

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
reason = "control access held stable from before the request level rises until the acknowledge returns; the core takes it on the synchronized request"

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
