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

# TEST MODE
# Shift holds the scan enable high for the whole mode. test_mode is set before the first shift and held for the
# whole test, so it is bounded below like the reset pins that its bypass passes.
set_case_analysis 1 [get_ports scan_en]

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

# RESETS AND TEST MODE
# With test_mode high the reset pins reach the registers directly. The tester holds the three pins still while
# shifting and changes them with no relation to either clock, so only the bound on their fan-out through the
# synchronizers and their bypass is kept, and hold has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn test_mode}]
set_false_path -hold -from [get_ports {rst_n presetn test_mode}]
# Through the registers' clear arcs and the ready gates the same pins also reach the outputs. They stay still for
# the whole shift, so those paths never carry a change.
set_false_path -setup -from [get_ports {rst_n presetn test_mode}] -to [all_outputs]

# CLOCK CROSSINGS
# No chain mixes clk and pclk registers. The functional crossings keep their bound of one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossing has no hold relation in shift either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
