# Generic-cell netlist of the control port with every flip-flop on a skew model

set sources $::env(CONTROL_SKEW_SOURCES)
set netlist $::env(CONTROL_SKEW_NETLIST)
set here [file dirname [info script]]

yosys read_verilog -lib -sv $here/skew_cells.v
yosys read_slang --top control_port --blackboxed-module clock_gate {*}$sources
yosys hierarchy -top control_port
yosys synth -flatten -top control_port

# Synchronous resets and enables become logic in front of plain flops
yosys dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x
yosys rename -wire -suffix _reg {t:$_DFF_*}
yosys techmap -map $here/flop_map.v
yosys opt_clean

# Nothing sequential may be left outside the models
yosys select -assert-none {t:$_*DFF* t:$_*LATCH* t:$_SR_* t:$*dff* t:$*latch* t:$sr t:$mem*}
yosys select -assert-min 1 t:skew_flop*
yosys tee -o $netlist.stat stat
yosys write_verilog -noattr $netlist
