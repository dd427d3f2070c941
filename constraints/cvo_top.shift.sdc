# CLOCKS
set core_period   10000
set fabric_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fabric}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input, and test mode bypasses the
# reset synchronizers so that the tester drives the resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" res_*]

# CLK_CORE PORTS
# The tester drives every input and strobes every output at 30% of the
# shift cycle. The core reset is one of its inputs here, since the bypassed
# synchronizer passes the pin straight to the logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Chain 17 is the top's clk_fabric chain; its ports go with clk_fabric below.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [concat [get_ports {feat* res_* rst_core_n} -filter "direction == input"] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {feat* res_*} -filter "direction == output"] [get_ports $core_scan_out]]
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CLK_FABRIC PORTS
set outside [at_mean_arrival clk_fabric]

set fabric_inputs  [concat [get_ports {ahb_* rst_fabric_n} -filter "direction == input"] [get_ports {scan_in[17]}]]
set fabric_outputs [concat [get_ports ahb_* -filter "direction == output"] [get_ports {scan_out[17]}]]
set_input_delay {*}$outside -max [expr {0.3 * $fabric_period}] $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max [expr {0.3 * $fabric_period}] $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# CROSSINGS
# A signal launched on the other clock reaches only the first stage of a
# two-stage synchronizer. The bound of one core period keeps the wire short,
# and the hold check is dropped because the arrival has no fixed phase.
set core_first_stages   [get_cells u_config_core.*_sync.stage1*]
set fabric_first_stages [get_cells u_ahb_regs.*_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_fabric] -to $core_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $fabric_first_stages

# The commit's held set is loaded only while the handshake is idle and the
# acknowledge is low, so it is stable for at least two core cycles before the
# core takes it. The bound keeps it inside that window.
set commit_held [get_cells {u_ahb_regs.commit_ratio* u_ahb_regs.commit_margin* u_ahb_regs.commit_width* u_ahb_regs.commit_height*}]
set_max_delay 1000 -ignore_clock_latency -from $commit_held -to [get_clocks clk_core]
set_false_path -hold -from $commit_held -to [get_clocks clk_core]

# The snapshot's held set changes with the acknowledge and is read only after
# the acknowledge has passed the fabric synchronizer, two fabric cycles later.
set snapshot_held [get_cells {u_config_core.snapshot_results* u_config_core.snapshot_occluded* u_config_core.snapshot_status* u_config_core.snapshot_width* u_config_core.snapshot_height*}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot_held -to [get_clocks clk_fabric]
set_false_path -hold -from $snapshot_held -to [get_clocks clk_fabric]
