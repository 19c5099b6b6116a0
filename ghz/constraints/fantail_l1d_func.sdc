# Functional mode of the 1 GHz speed grade, in ps and fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_mnt -period 10000 [get_ports clk_mnt]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Sign-off holds it low in this mode and times it at 10 ns in shift. The layout flow leaves it free, so that the
# scan paths get their hold repair from this same file, but cuts its setup at the core period, so that repair
# spends no buffers or SLVT cells on its tree of about 10,900 loads.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

source [file join [file dirname [info script]] fantail_l1d_interface.sdc]
