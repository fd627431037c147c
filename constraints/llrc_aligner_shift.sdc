# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The page banks have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# No case analysis on the scan enable, so that its tree to every scan flop and every clock gate's test enable is
# timed here, as it is in no other mode. The flops' data inputs are then timed at the shift period as well.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The rebudget on flat timing of make signoff at 2c79358 (design plan, Port budgets). The read-buffer ports count
# the top's own 445 ps with its buffers and wire as measured.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and test
set_input_delay {*}$outside -max 2425 [get_ports rst_n]
set_input_delay {*}$outside -min -9 [get_ports rst_n]
set_input_delay {*}$outside -max 3180 [get_ports scan_en]
set_input_delay {*}$outside -min 58 [get_ports scan_en]
set_input_delay {*}$outside -max 3405 [get_ports scan_in]
set_input_delay {*}$outside -min -25 [get_ports scan_in]
set_output_delay {*}$outside -max 3361 [get_ports scan_out]
set_output_delay {*}$outside -min -5 [get_ports scan_out]

# hard pages
set_input_delay {*}$outside -max 3367 [get_ports {rb_page_valid rb_page_last}]
set_input_delay {*}$outside -min -2 [get_ports {rb_page_valid rb_page_last}]
set_input_delay {*}$outside -max 3437 [get_ports rb_page_data]
set_input_delay {*}$outside -min -11 [get_ports rb_page_data]
set_output_delay {*}$outside -max 3479 [get_ports rb_page_ready]
set_output_delay {*}$outside -min 11 [get_ports rb_page_ready]

# sense beats and configuration
set_input_delay {*}$outside -max 3399 [get_ports rb_sense_valid]
set_input_delay {*}$outside -min -24 [get_ports rb_sense_valid]
set_input_delay {*}$outside -max 3434 [get_ports rb_sense_cfg]
set_input_delay {*}$outside -min -3 [get_ports rb_sense_cfg]
set_input_delay {*}$outside -max 3382 [get_ports rb_sense_last]
set_input_delay {*}$outside -min -34 [get_ports rb_sense_last]
set_input_delay {*}$outside -max 3392 [get_ports rb_sense_data]
set_input_delay {*}$outside -min -24 [get_ports rb_sense_data]
set_output_delay {*}$outside -max 3390 [get_ports rb_sense_ready]
set_output_delay {*}$outside -min -36 [get_ports rb_sense_ready]

# index beats
set_output_delay {*}$outside -max 2521 [get_ports {ix_valid ix_last ix_kind ix_data}]
set_output_delay {*}$outside -min -25 [get_ports {ix_valid ix_last ix_kind ix_data}]

# credits
set_input_delay {*}$outside -max 2413 [get_ports {llr_credit ring_free}]
set_input_delay {*}$outside -min -21 [get_ports {llr_credit ring_free}]
