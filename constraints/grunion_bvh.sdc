# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Both are held low in functional operation. They switch only in shift, where they are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# TRAVERSAL PORTS
set tu_inputs [get_ports {tu*_req_valid tu*_req_index* tu*_req_tag* tu*_req_octant* tu*_rsp_ready}]
set tu_outputs [get_ports {tu*_req_ready tu*_rsp_valid tu*_rsp_node* tu*_rsp_tag*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 613 $tu_inputs
set_input_delay {*}$outside -min 0 $tu_inputs
set_output_delay {*}$outside -max 613 $tu_outputs
set_output_delay {*}$outside -min 0 $tu_outputs

# FILL AND MISS PORTS
set l1_inputs [get_ports {fill_valid fill_data* miss_ready}]
set l1_outputs [get_ports {fill_ready miss_valid miss_line*}]
set_input_delay {*}$outside -max 425 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 425 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# TEST PORTS
set core_test_inputs {}
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 300 $core_test_inputs
set_input_delay {*}$outside -min 0 $core_test_inputs
set_output_delay {*}$outside -max 300 $core_test_outputs
set_output_delay {*}$outside -min 0 $core_test_outputs

# APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 1500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously at the pins and are released through rst_sync. The bound keeps the assertion
# fan-out and the test bypass within one core period, and hold has no meaning for an asynchronous pin.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through sync_cell or the held-data handshake of cdc_handshake,
# so the data path only has to settle within one core period before the synchronized strobe samples it.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The asynchronous crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
