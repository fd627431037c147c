# Cases of the view pin-limit step (flow/pin_limits.tcl) on a small block (tests/cases/pin_limits_bad): the good
# case must pass and each bad case must stop with its expected message. The last line gives the count.
set platform_dir $::env(PLATFORM_DIR)
set case_dir $::env(CASE_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set nldm $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib {INVBUF_LVT_SS_nldm_220122 INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120} {
  read_liberty $nldm/asap7sc7p5t_$lib.lib.gz
}
read_verilog $case_dir/block.v
link_design block
create_clock -name clk -period 888.8 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {a[*] b}]
set_output_delay 100 -clock clk [get_ports y]
set drivers {{set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}}
source $::env(FLOW_DIR)/pin_limits.tcl

# name, max_transition, expected: "pass" or a part of the error message
set cases {
  {good {{clk 25} {* 20}} pass}
  {no_entry {{clk 25}} "matches no pin limit entry"}
  {slow_input {{clk 25} {* 10}} "slower under the SDC's driving cells"}
}
set failed 0
set count 0
proc run_case {name max_transition expected} {
  global out_dir drivers failed count
  incr count
  set view $out_dir/block_$name.lib
  write_timing_model -library_name block_ss -cell_name block $view
  set code [catch {
    check_input_slews $drivers $max_transition $out_dir/block_$name.slews
    add_pin_limits $view $max_transition {{* 4}}
  } message]
  if {$expected eq "pass"} {
    set handle [open $view]
    set limits [regexp -all {max_transition|max_capacitance} [read $handle]]
    close $handle
    if {$code || $limits != 5} {
      puts "pin_limits_cases: $name should pass, got '$message' and $limits limits"
      incr failed
      return
    }
  } elseif {!$code || [string first $expected $message] < 0} {
    puts "pin_limits_cases: $name should stop with '$expected', got '$message'"
    incr failed
    return
  }
  puts "pin_limits_cases: $name as expected[expr {$code ? " ($message)" : ""}]"
}
foreach entry $cases {
  run_case {*}$entry
}
# The port's slew follows the load of its net: 30 fF of wire on b takes it past 20 ps.
set_load 30 [get_nets b]
run_case heavy_net {{clk 25} {* 20}} "b at"
puts "pin_limits_cases: $count cases, $failed failed"
exit [expr {$failed ? 1 : 0}]
