# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SEG_ENTRIES SOURCES..
# An empty SEG_ENTRIES ("") keeps the default of the RTL.

lassign $argv out_dir seg_entries
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# Slow corner libraries. LVT comes first and is the only flavor with sequential cells, so every flop and
# clock gate is LVT. SLVT logic is offered for the critical paths. The SRAM views come last because the
# first file sets the units (ps, fF) and theirs are in ns and pF.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  if {$vt eq "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# layout views for the wire estimate
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_128x64.lef

# Cells kept out
# The platform bars the fractional drives for pin access. Scan flops and clock gates come later or from
# the RTL only. Flops without a scan twin of the same output (DFFHQx4, DFFLQx4, the set/reset flop) and
# latches are barred so that every flop can be swapped for a scan flop after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
}

# Full adders took the tag compare and parity of the S2 hit path three FAx1 deep (200 to 330 ps each at
# SS), which missed the clock by 154 ps after placement. Without them the same RTL placed with 128 ps to
# spare for 19 um2 more area.
set_dont_use FAx1_*

# design
if {$seg_entries ne ""} {
  read_rtl -top fantail_l1d -parameter SEG_ENTRIES=$seg_entries {*}$sources
} else {
  read_rtl -top fantail_l1d {*}$sources
}

# Registers keep their names, their polarity and their equal copies (the hit register of each way), so
# that sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/fantail_l1d_func.sdc

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/fantail_l1d.v
write_register_record $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
