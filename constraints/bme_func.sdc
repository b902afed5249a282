# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is timed in the shift mode, so the clock gates and scan flops stay functional here
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reference and CTU fills
set fill_inputs [get_ports {ref_fill_valid ref_fill_addr* ref_fill_data* ctu_fill_valid ctu_fill_addr* ctu_fill_data*}]
set fill_outputs [get_ports {ref_fill_ready ctu_fill_ready}]
set_input_delay {*}$outside -max 400 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 400 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# command
set_input_delay {*}$outside -max 450 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 450 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# result
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# scan ports carry nothing in this mode; half a cycle keeps their flops timed
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The reset input counts from the clock edge, not from the tree, so that its bound
# below covers only the wire to the synchronizer.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and enters only the first synchronizer stage, so it gets a
# bound instead of a budget
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# a synchronizer input has no hold requirement
set_false_path -hold -from [get_ports rst_n]
