# Hold delay on the short branch of a setup-critical end

# Hold repair pads the end of a path, so where a short path and a setup-critical one meet at a register, its
# buffers sat on both (four of them, 98 ps, ahead of the final's S1 segment register in release 1.1). At an end
# whose setup slack is under the floor, the input pin on the worst hold path nearest the end that has 50 ps more
# setup slack than the end gets a delay cell, shared with the other loads of its net that have as much, until the end
# meets the hold margin. The margin given is 20 ps above the flow's, since hold repair also pads ends that meet
# it narrowly, for coupling and variation, and would otherwise put its buffers back at the end. Hold repair
# takes the rest.
proc repair_hold_on_branches {setup_floor hold_margin} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set inserted 0
  set unbranched {}
  set critical 0
  set repaired 0
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    if {[get_property $end_pin slack_max] >= $setup_floor} {
      continue
    }
    incr critical
    set end_slack [get_property $end_pin slack_max]
    for {set round 0} {$round < 64} {incr round} {
      set worst [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
      if {$worst eq "" || [get_property $worst slack] >= $hold_margin} {
        incr repaired
        break
      }
      set branch ""
      foreach point [lreverse [lrange [get_property $worst points] 1 end-1]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]
            && ![get_property $pin is_register_clock] && [get_property $pin slack_max] >= $end_slack + 50} {
          set branch $pin
          break
        }
      }
      if {$branch eq ""} {
        lappend unbranched [get_full_name $end_pin]
        break
      }
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $branch] -filter "direction==input"] {
        if {[get_property $load slack_max] >= $end_slack + 50} {
          lappend loads $load
        }
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $loads -buffer_name hold_branch -net_name hold_branch
      incr inserted
    }
  }
  utl::info FLW 779 "hold on branches: $inserted buffers, $repaired of $critical setup-critical ends below the\
    hold margin met it there"
  if {[llength $unbranched] > 0} {
    utl::info FLW 780 "hold on branches: [llength $unbranched] ends have no branch, such as\
      [join [lrange $unbranched 0 2] {, }]"
  }
}

# Hold repair with delay cells
# The platform bars every *xp* cell, the kit's delay cells among them, so hold repair padded with BUFx2 and BUFx4:
# about 5,000 of them in the final's first layout of release 1.2, 5% of its cell area. A delay cell gives about
# twice their delay for its area, so the four LVT delay cells are freed for hold repair alone.
proc repair_hold_with_delay_cells {repair} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  {*}$repair -hold
  set_dont_use $delay_cells
}
