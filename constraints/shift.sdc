# Beam searcher, scan shift mode

# Scan chain clocks, chain 0 first
set scan_chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    lane0_clk lane1_clk ctrl_clk
}

# Clocks, every one at the 25 MHz shift rate
foreach clock {core_clk lane0_clk lane1_clk ctrl_clk} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift holds both test pins high: every scan flop takes SCD, every clock gate is open and every reset
# comes straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports, a quarter of the period from the mean arrival of their clock
set quarter 10.0
foreach {clock inputs outputs} {
    lane0_clk {lane0_sample* lane0_stream* lane0_valid lane0_slot_start} {}
    lane1_clk {lane1_sample* lane1_stream* lane1_valid lane1_slot_start} {}
    core_clk {result_tready scan_en scan_mode} {result_tdata* result_tvalid result_tlast}
    ctrl_clk {ctrl_req ctrl_write ctrl_addr* ctrl_wdata*} {ctrl_ack ctrl_rdata*}
} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $quarter [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $quarter [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# Resets, counted from the clock's source because their bound below ignores clock latency
foreach {port clock} {core_rst_n core_clk lane0_rst_n lane0_clk lane1_rst_n lane1_clk ctrl_rst_n ctrl_clk} {
    set_input_delay -clock $clock -max $quarter [get_ports $port]
    set_input_delay -clock $clock -min 0.0 [get_ports $port]
}

# Scan chains
set chain 0
foreach clock $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Asynchronous resets
# In scan mode every reset reaches its flops directly and stays asynchronous to the tester's clocks, so
# recovery is bounded by one period and removal is cut.
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency 40.0 -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# The clocks stay asynchronous in shift. The scan flops check D whatever scan_en holds, so the functional
# paths between the clocks (Gray pointer bits and handshake levels into synchronizers, qualified held data)
# are still timed. Each is bounded by one period of the receiving clock with hold cut.
foreach {launch capture} {
    lane0_clk core_clk
    lane1_clk core_clk
    core_clk lane0_clk
    core_clk lane1_clk
    ctrl_clk core_clk
    core_clk ctrl_clk
} {
    set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
