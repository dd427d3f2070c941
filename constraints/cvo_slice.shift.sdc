# CLOCKS
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry a 10% margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Scan shift: every flop takes its scan input, and test mode keeps the SRAMs
# disabled while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The top's channel registers shift too, so the functional ports keep the
# budgets of the functional mode
set slice_inputs  [get_ports {bus_* slot_go cfg_* rst_core_n}]
set slice_outputs [get_ports {credit_* slot_ready sum_*}]
set_input_delay {*}$outside -max 500 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan ports
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
