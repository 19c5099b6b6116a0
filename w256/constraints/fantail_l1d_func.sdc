# Functional mode of the derivative with 256-bit data SRAMs, in ps and fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name clk_mnt -period 10000 [get_ports clk_mnt]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held low at sign-off only. The layout flow leaves it free, so that the scan paths get
# their hold repair from this same file.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] fantail_l1d_interface.sdc]
