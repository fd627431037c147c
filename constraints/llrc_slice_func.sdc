# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The index macros have a typical view only, so their delays take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode holds the scan enable low, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The rebudget on flat timing of make signoff at 2c79358 (design plan, Port budgets). A minimum below zero lets
# the outside's data arrive that much before the registers' mean clock, as the top's clock tree makes it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and slice number
set_input_delay {*}$outside -max 563 [get_ports {rst_n slice_id}]
set_input_delay {*}$outside -min 15 [get_ports {rst_n slice_id}]

# test
# Held by case analysis in this mode, so this budget times nothing.
set_input_delay {*}$outside -max 489 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 489 [get_ports scan_in]
set_input_delay {*}$outside -min -2 [get_ports scan_in]
set_output_delay {*}$outside -max 734 [get_ports scan_out]
set_output_delay {*}$outside -min -6 [get_ports scan_out]

# index beats
set_input_delay {*}$outside -max 506 [get_ports {ix_valid ix_last ix_kind ix_data}]
set_input_delay {*}$outside -min -11 [get_ports {ix_valid ix_last ix_kind ix_data}]

# LLR beats
set_output_delay {*}$outside -max 506 [get_ports {llr_valid llr_last}]
set_output_delay {*}$outside -min -37 [get_ports {llr_valid llr_last}]
set_output_delay {*}$outside -max 427 [get_ports llr_data]
set_output_delay {*}$outside -min -63 [get_ports llr_data]
set_input_delay {*}$outside -max 493 [get_ports llr_pop]
set_input_delay {*}$outside -min 16 [get_ports llr_pop]

# corrected bits and ring release
set_input_delay {*}$outside -max 502 [get_ports {bit_valid bit_last bit_fail bit_data}]
set_input_delay {*}$outside -min -13 [get_ports {bit_valid bit_last bit_fail bit_data}]
set_output_delay {*}$outside -max 465 [get_ports free_count]
set_output_delay {*}$outside -min -16 [get_ports free_count]

# events and credits
set_output_delay {*}$outside -max 514 [get_ports {ev_valid ev_entry ev_bit ev_gen ev_credit}]
set_output_delay {*}$outside -min -55 [get_ports {ev_valid ev_entry ev_bit ev_gen ev_credit}]
set_input_delay {*}$outside -max 467 [get_ports {ev_in_valid ev_in_entry ev_in_bit ev_in_gen ev_credit_in}]
set_input_delay {*}$outside -min -13 [get_ports {ev_in_valid ev_in_entry ev_in_bit ev_in_gen ev_credit_in}]

# broadcasts
set_output_delay {*}$outside -max 461 [get_ports {bc_valid bc_entry bc_llr}]
set_output_delay {*}$outside -min -51 [get_ports {bc_valid bc_entry bc_llr}]
set_input_delay {*}$outside -max 537 [get_ports {bc_in_valid bc_in_entry bc_in_llr}]
set_input_delay {*}$outside -min -9 [get_ports {bc_in_valid bc_in_entry bc_in_llr}]
