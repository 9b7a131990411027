# Before the clock tree: SRAM clock pins off the clock net (sram_clock.tcl)
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_detach
