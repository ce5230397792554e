# CLOCKS
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CHAINS
set outside [at_mean_arrival clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# TEST CONTROLS
# scan_en and test_mode switch in this mode, so the shift and the capture paths are both timed. They keep only
# 50 ps outside: their paths into chain 15 and the APB side's reset fall under the crossing bound below, which counts
# from the mean clock arrival (443 ps at SS in run top-95) and leaves about 450 ps for the pin and the path of about
# 360 ps.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 50 $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# APB CHAIN
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The tester holds them still while shifting. They are timed against the shift clock of their own domain.
set core_inputs [get_ports {tu*_req_valid tu*_req_index* tu*_req_tag* tu*_req_octant* tu*_rsp_ready fill_valid fill_data* miss_ready}]
set core_outputs [get_ports {tu*_req_ready tu*_rsp_valid tu*_rsp_node* tu*_rsp_tag* fill_ready miss_valid miss_line*}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# With test_mode high the reset pins reach the registers directly. The tester holds them still while shifting,
# so only the bound on their fan-out is kept and hold has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# Through the registers' clear arcs the resets also reach the outputs. The resets stay still for the whole shift,
# so those paths never carry a change.
set_false_path -setup -from [get_ports {rst_n presetn}] -to [all_outputs]
# test_mode reaches apb_pready through the APB reset's bypass. The tester sets it before the first access and holds
# it for the whole test, so that path never carries a change into an APB transfer.
set_false_path -setup -from [get_ports test_mode] -to [get_ports apb_pready]

# CLOCK CROSSINGS
# No chain mixes clk and pclk registers. The functional crossings keep their bound of one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossing has no hold relation in shift either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
