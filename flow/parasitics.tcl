# Parasitics and on-chip variation, read after the SDC in every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off times with 5% OCV on cells and nets, so the flow repairs against the same derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
