# ==============================================================================
# iommu_fast_func.sdc : functional mode constraints, 1.25 GHz grade
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds the test pins low, which closes the scan path and the
# reset bypass and lets the control clock gate follow its enable register.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside scan shift, so capture paths go through the D pins.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
set core_period 800
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Control clock
# ------------------------------------------------------------------------------
# Every second core edge passes the divider's clock gate. The gate output is the
# clock's root, so both domains share one tree and their crossings are timed.
set control_gate_output [get_pins -of_objects [get_cells u_clock_divider.u_gate.*] -filter "direction == output"]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $control_gate_output
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both SRAM views are characterized at the typical corner only, so their own
# delays get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# Requests
set request_inputs [get_ports {req_valid[*] req_sid[*] req_page[*] req_write[*] req_tag[*]}]
set_input_delay {*}$core_outside -max 320 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 320 [get_ports {req_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready[*]}]

# Responses
set response_outputs [get_ports {rsp_valid[*] rsp_tag[*] rsp_ppage[*] rsp_status[*]}]
set_input_delay {*}$core_outside -max 282 [get_ports {rsp_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rsp_ready[*]}]
set_output_delay {*}$core_outside -max 282 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# AXI4 read port
set memory_inputs [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast}]
set memory_outputs [get_ports {mem_arvalid mem_araddr[*] mem_arid[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready}]
set_input_delay {*}$core_outside -max 437 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 437 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# AXI4-Lite port and interrupt
set control_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready
                               csr_arvalid csr_araddr[*] csr_rready}]
set control_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid
                                csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$control_outside -max 799 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 799 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# Clock enable and scan
set test_inputs [get_ports {ctl_clk_en scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 282 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 282 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both reset pins are asynchronous and reach only the clear pins of their
# synchronizers in this mode. Their assertion is bounded to one core period
# from the pin, without clock latency, so that a reset is seen in every domain
# within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# The assertion has no hold requirement, because the synchronizers release the
# reset on their own clock.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
