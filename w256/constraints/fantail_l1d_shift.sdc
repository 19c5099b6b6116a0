# Scan shift mode of the derivative with 256-bit data SRAMs, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_mnt -period 10000 [get_ports clk_mnt]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan enable high, which selects the scan input of every flop, opens every clock gate and
# keeps the SRAM chip enables low.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fantail_l1d_interface.sdc]
