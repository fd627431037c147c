# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The page banks have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan enable low, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The rebudget on flat timing of make signoff at 2c79358 (design plan, Port budgets). The read-buffer ports count
# the top's own 445 ps with its buffers and wire as measured.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and test
set_input_delay {*}$outside -max 370 [get_ports rst_n]
set_input_delay {*}$outside -min -9 [get_ports rst_n]
# Held by case analysis in this mode, so this budget times nothing.
set_input_delay {*}$outside -max 489 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 489 [get_ports scan_in]
set_input_delay {*}$outside -min -25 [get_ports scan_in]
set_output_delay {*}$outside -max 528 [get_ports scan_out]
set_output_delay {*}$outside -min -5 [get_ports scan_out]

# hard pages
# Each handshake and framing input has its own budget, since its logic inside differs from the data's. Where the
# flat path failed, the top's crossing takes its measured path (design plan, Port budgets).
set_input_delay {*}$outside -max 567 [get_ports {rb_page_valid rb_page_last}]
set_input_delay {*}$outside -min -2 [get_ports {rb_page_valid rb_page_last}]
set_input_delay {*}$outside -max 683 [get_ports rb_page_data]
set_input_delay {*}$outside -min -11 [get_ports rb_page_data]
set_output_delay {*}$outside -max 646 [get_ports rb_page_ready]
set_output_delay {*}$outside -min 11 [get_ports rb_page_ready]

# sense beats and configuration
set_input_delay {*}$outside -max 567 [get_ports rb_sense_valid]
set_input_delay {*}$outside -min -24 [get_ports rb_sense_valid]
set_input_delay {*}$outside -max 616 [get_ports rb_sense_cfg]
set_input_delay {*}$outside -min -3 [get_ports rb_sense_cfg]
set_input_delay {*}$outside -max 549 [get_ports rb_sense_last]
set_input_delay {*}$outside -min -34 [get_ports rb_sense_last]
set_input_delay {*}$outside -max 624 [get_ports rb_sense_data]
set_input_delay {*}$outside -min -24 [get_ports rb_sense_data]
set_output_delay {*}$outside -max 557 [get_ports rb_sense_ready]
set_output_delay {*}$outside -min -36 [get_ports rb_sense_ready]

# index beats
set_output_delay {*}$outside -max 465 [get_ports {ix_valid ix_last ix_kind ix_data}]
set_output_delay {*}$outside -min -25 [get_ports {ix_valid ix_last ix_kind ix_data}]

# credits
set_input_delay {*}$outside -max 357 [get_ports {llr_credit ring_free}]
set_input_delay {*}$outside -min -21 [get_ports {llr_credit ring_free}]
