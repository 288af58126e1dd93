set lib_dir $::env(DP_LIB_DIR)
set out_dir $::env(DP_OUT_DIR)

foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty $lib
}
read_verilog $out_dir/netlist.v
link_design dfu_datapath

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

proc group_pins {nets pin_name} {
  set pins {}
  foreach net $nets {
    foreach clock_pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
      set cell [get_cells -of_objects $clock_pin]
      foreach pin [get_pins -of_objects $cell -filter "lib_pin_name==$pin_name"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set stages {
  S3        {s3_clock}                                                       {s4_clock mul_clock u_mul.operand_clock u_mul.multiplier_clock}
  S4        {s4_clock}                                                       {s5_clock}
  S5        {s5_clock}                                                       {s6_clock}
  S6        {s6_clock}                                                       {s7_clock}
  S7        {s7_clock}                                                       {result_clock}
  iteration {u_mul.operand_clock u_mul.multiplier_clock u_mul.accumulator_clock} {u_mul.accumulator_clock}
  plan      {mul_clock}                                                      {p1_clock}
  P1        {u_mul.accumulator_clock p1_clock}                               {p2_clock}
  P2        {p2_clock}                                                       {s6_clock}
}

set report [open $out_dir/timing.txt w]
foreach {stage from_nets to_nets} $stages {
  set from_pins [group_pins $from_nets CLK]
  set to_pins [group_pins $to_nets D]
  set path [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts $report [format "%-10s data arrival %7.1f ps  slack %7.1f ps" $stage [expr {$arrival }] [expr {$slack }]]
}

set path [find_timing_paths -from [group_pins {s7_clock} CLK] -to [get_ports fpr_wdata*] -path_delay max]
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts $report [format "%-10s data arrival %7.1f ps  (S7 register to the fpr_wdata ports)" "S7 write" [expr {$arrival }]]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -format full > $out_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/worst_paths.txt

foreach {stage from_nets to_nets} $stages {
  puts "#### $stage"
  report_checks -from [group_pins $from_nets CLK] -to [group_pins $to_nets D] -path_delay max -fields {fanout cap slew} -digits 1
}
