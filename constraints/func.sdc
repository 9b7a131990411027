# Beam searcher, functional mode

# Scan chain clocks, chain 0 first
set scan_chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    lane0_clk lane1_clk ctrl_clk
}

# Clocks
create_clock -name core_clk -period 7.2338 [get_ports core_clk]
create_clock -name lane0_clk -period 8.138 [get_ports lane0_clk]
create_clock -name lane1_clk -period 8.138 [get_ports lane1_clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 0.2171 [get_clocks core_clk]
set_clock_uncertainty -setup 0.2442 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test pins are tied off in functional operation. The scan flops keep their SCD checks under this case
# analysis, so shift paths still get hold repair in the flow.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane 0 and lane 1, against the lane clock at its pin
foreach lane {lane0 lane1} {
    set inputs [get_ports "${lane}_sample* ${lane}_stream* ${lane}_valid ${lane}_slot_start"]
    set_input_delay -clock ${lane}_clk -max 3.6 $inputs
    set_input_delay -clock ${lane}_clk -min 0.7 $inputs
}

# Result stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.6 [get_ports result_tready]
set_input_delay {*}$outside -min 0.0 [get_ports result_tready]
set_output_delay {*}$outside -max 3.3 [get_ports {result_tdata* result_tvalid result_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {result_tdata* result_tvalid result_tlast}]

# Control port
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max 9.0 [get_ports {ctrl_req ctrl_write ctrl_addr* ctrl_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctrl_req ctrl_write ctrl_addr* ctrl_wdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {ctrl_ack ctrl_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctrl_ack ctrl_rdata*}]

# Resets
# A reset delay counts from its clock's source and not from the registers, because the bound on resets
# below ignores clock latency.
foreach {port clock} {core_rst_n core_clk lane0_rst_n lane0_clk lane1_rst_n lane1_clk ctrl_rst_n ctrl_clk} {
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay -clock $clock -max $quarter [get_ports $port]
    set_input_delay -clock $clock -min 0.0 [get_ports $port]
}

# Test pins
set outside [at_mean_arrival core_clk]
set quarter [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $quarter [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
set chain 0
foreach clock $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Asynchronous resets
# Every reset pin is asynchronous to every clock. Its paths into the reset synchronizers (recovery) and into
# the core's synchronized copies are bounded by one period of the receiving clock, and removal and hold are
# cut because each synchronizer releases the reset in its own domain.
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n ctrl_rst_n}]
foreach clock {core_clk lane0_clk lane1_clk ctrl_clk} {
    set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from $resets -to [get_clocks $clock]
}
set_false_path -hold -from $resets

# Clock domain crossings
# The four clocks are asynchronous. Between each pair below, the only paths are Gray pointer bits into a
# synchronizer's first stage, a handshake level into one, and data held stable while a synchronized level
# qualifies it (FIFO words, control address and data, read data). Each is bounded by the shorter of the
# launch and capture periods, and hold is cut because no edge relation exists. A bound of the slower
# period would let a Gray pointer bit travel longer than the faster clock takes to launch the next code,
# so two successive codes could reach the synchronizer out of order. Core to lane and core to control
# are therefore held to 7.2338 ns, not 8.138 and 20.
foreach {launch capture} {
    lane0_clk core_clk
    lane1_clk core_clk
    core_clk lane0_clk
    core_clk lane1_clk
    ctrl_clk core_clk
    core_clk ctrl_clk
} {
    set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
