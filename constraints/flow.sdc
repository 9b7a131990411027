# Beam searcher, constraints of the implementation flow
#
# The functional constraints with the test pins left free. Held at 0 by case analysis, scan_en and
# scan_mode would count as constants, so the flow would neither buffer them (scan_en reaches every scan
# flop) nor repair hold on the shift paths. Sign-off reads func.sdc and shift.sdc, which hold them.

# The flow copies this file into its results, so it finds func.sdc by CONSTRAINTS_DIR (flow/config.mk)
if { [info exists ::env(CONSTRAINTS_DIR)] } {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}
source [file join $constraints_dir func.sdc]

unset_case_analysis [get_ports {scan_en scan_mode}]

# Free, the test pins would be timed against the core clock at 138.24 MHz, which they never switch at:
# in functional use both are held at 0, and in shift mode (25 MHz, shift.sdc) both are held at 1 and only
# change between shift and capture, a quarter period (10 ns) after the clock. The flow bounds their paths
# by what shift mode leaves them, 40 ns less that quarter, and keeps their hold checks.
set_max_delay 30.0 -from [get_ports {scan_en scan_mode}]
