# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The index macros have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# No case analysis on the scan enable, so that its tree to every scan flop and every clock gate's test enable is
# timed here, as it is in no other mode. The flops' data inputs are then timed at the shift period as well.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Shift gives the outside 2000 ps of the 5000 ps period on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, slice number and test
set_input_delay {*}$outside -max 2000 [get_ports {rst_n slice_id scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id scan_en scan_in}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# index beats
set_input_delay {*}$outside -max 2000 [get_ports {ix_valid ix_last ix_kind ix_data}]
set_input_delay {*}$outside -min 0 [get_ports {ix_valid ix_last ix_kind ix_data}]

# LLR beats
set_output_delay {*}$outside -max 2000 [get_ports {llr_valid llr_last llr_data}]
set_output_delay {*}$outside -min 0 [get_ports {llr_valid llr_last llr_data}]
set_input_delay {*}$outside -max 2000 [get_ports llr_pop]
set_input_delay {*}$outside -min 0 [get_ports llr_pop]

# corrected bits and ring release
set_input_delay {*}$outside -max 2000 [get_ports {bit_valid bit_last bit_fail bit_data}]
set_input_delay {*}$outside -min 0 [get_ports {bit_valid bit_last bit_fail bit_data}]
set_output_delay {*}$outside -max 2000 [get_ports free_count]
set_output_delay {*}$outside -min 0 [get_ports free_count]

# events and credits
set_output_delay {*}$outside -max 2000 [get_ports {ev_valid ev_entry ev_bit ev_gen ev_credit}]
set_output_delay {*}$outside -min 0 [get_ports {ev_valid ev_entry ev_bit ev_gen ev_credit}]
set_input_delay {*}$outside -max 2000 [get_ports {ev_in_valid ev_in_entry ev_in_bit ev_in_gen ev_credit_in}]
set_input_delay {*}$outside -min 0 [get_ports {ev_in_valid ev_in_entry ev_in_bit ev_in_gen ev_credit_in}]

# broadcasts
set_output_delay {*}$outside -max 2000 [get_ports {bc_valid bc_entry bc_llr bc_gen}]
set_output_delay {*}$outside -min 0 [get_ports {bc_valid bc_entry bc_llr bc_gen}]
set_input_delay {*}$outside -max 2000 [get_ports {bc_in_valid bc_in_entry bc_in_llr bc_in_gen}]
set_input_delay {*}$outside -min 0 [get_ports {bc_in_valid bc_in_entry bc_in_llr bc_in_gen}]
