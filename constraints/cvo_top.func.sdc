# CLOCKS
set core_period   1000
set fabric_period 2000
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
# Functional mode: no scan shift, and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" res_*]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Feature streams
set feature_inputs  [get_ports -filter "direction == input" feat*]
set feature_outputs [get_ports -filter "direction == output" feat*]
set_input_delay {*}$outside -max 450 $feature_inputs
set_input_delay {*}$outside -min 0 $feature_inputs
set_output_delay {*}$outside -max 450 $feature_outputs
set_output_delay {*}$outside -min 0 $feature_outputs

# Results
set result_inputs  [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$outside -max 550 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Core reset
set_input_delay {*}$outside 0 [get_ports rst_core_n]

# Scan ports
# Chains 0 to 15 are the slices', 16 is the top's clk_core chain, and 17 the
# top's clk_fabric chain, whose ports are timed against clk_fabric below.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# CLK_FABRIC PORTS
set outside [at_mean_arrival clk_fabric]

# AHB-Lite slave
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Fabric reset
set_input_delay {*}$outside 0 [get_ports rst_fabric_n]

# The clk_fabric scan chain's ports
set_input_delay {*}$outside -max [expr {0.3 * $fabric_period}] [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max [expr {0.3 * $fabric_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17]}]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their
# synchronizers (the core reset has a second one on clk_fabric for the
# handshakes). Their input delay above makes that stage a timed endpoint,
# the bound keeps the pin-to-flop wire short, and the synchronizer, not a
# hold check, decides the cycle that sees the edge.
set reset_pins [get_ports {rst_core_n rst_fabric_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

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
