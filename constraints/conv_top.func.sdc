create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The control clock is taken on the output of the divider's clock gate, the one gate wrapper in the clock and reset unit, which passes every second pulse of clk.
set divider_gate [get_cells -filter "ref_name =~ ICG*" u_clkrst.*.u_icg]
create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 55 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# functional mode holds scan enable low, which selects the D input of every scan flop and leaves the clock gates to
# their enables
set_case_analysis 0 [get_ports scan_en]

# transition limits of the grade
set_max_transition 150 [current_design]
set_max_transition -clock_path 70 [get_clocks {core_clk ctrl_clk}]

# derates, 5% OCV and 4% aging on cells
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set control [at_mean_arrival ctrl_clk]

# features
set feature_inputs [get_ports {feat_tdata[*] feat_tvalid feat_tlast}]
set_input_delay {*}$core -max 455 $feature_inputs
set_input_delay {*}$core -min 0 $feature_inputs
set_output_delay {*}$core -max 455 [get_ports feat_tready]
set_output_delay {*}$core -min 0 [get_ports feat_tready]

# weights
set weight_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$core -max 410 $weight_inputs
set_input_delay {*}$core -min 0 $weight_inputs
set_output_delay {*}$core -max 410 [get_ports wgt_tready]
set_output_delay {*}$core -min 0 [get_ports wgt_tready]

# results
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser}]
set_output_delay {*}$core -max 410 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 410 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]

# AXI4-Lite and interrupt on the control clock
# axil_aresetn is one of the register inputs. Its pin register is on ctrl_clk, so it has the whole control period,
# where a register on clk left one core period for the same budget (design review D4).
set register_inputs [get_ports {axil_aresetn axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set register_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$control -max 730 $register_inputs
set_input_delay {*}$control -min 0 $register_inputs
set_output_delay {*}$control -max 730 $register_outputs
set_output_delay {*}$control -min 0 $register_outputs

# reset, phase and scan
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {ctrl_phase scan_out[*]}]
set_input_delay {*}$core -max 455 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 455 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs

# scan ports
# In this mode scan_en is held at 0, so scan_in reaches only scan inputs that no flop selects, and scan_out repeats
# a flop output that is read only in the shift mode. These paths run from the die edge through a partition's
# chain ends without a spine register, so they are given two cycles. The hold is moved back by a period of the
# capturing clock, because a chain may start on a ctrl_clk flop (axil_aresetn's pin register): moved by a core
# period, that capture kept a whole core period of hold, -449 ps from scan_in[96] after the tree (run R22).
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -end -from [get_ports {scan_in[*]}]
set_multicycle_path 2 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[*]}]
