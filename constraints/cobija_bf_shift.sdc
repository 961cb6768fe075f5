# Scan shift mode at 100 MHz for the 1.2 GHz grade (release 2.0). The crossings keep the specification's bound of
# one compute period, which applies in every mode: 833 ps in this grade.
set compute_period 833

# CLOCKS
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period 10000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# CROSSINGS
set clk_registers [all_registers -clock clk]
# A path from a register or memory on clk to the fabric clock ends in a synchronizer or in a field that is held until
# a synchronized handshake samples it, so it gets one compute period (compute_period above) to settle, as in functional mode. The
# bound starts at registers, so that scan_en, which changes only while the shift clocks stand still, is timed
# against both clocks.
set_max_delay $compute_period -ignore_clock_latency -from $clk_registers -to [get_clocks hclk]
# No hold check on these paths, because the synchronizers take any arrival.
set_false_path -hold -from $clk_registers -to [get_clocks hclk]

set hclk_registers [all_registers -clock hclk]
# A path from a fabric register to clk is bounded in the same way, for the same reason.
set_max_delay $compute_period -ignore_clock_latency -from $hclk_registers -to [get_clocks clk]
# No hold check on these paths either.
set_false_path -hold -from $hclk_registers -to [get_clocks clk]

# MODE
# The tester holds the compute reset inactive during shift. scan_en stays free, because OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the fabric reset inactive during shift too.
set_case_analysis 1 [get_ports hresetn]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" pk_t*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# COMPUTE DOMAIN PORTS
set clk_inputs [get_ports -filter "direction == input" {rst_n det_t* pk_t* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max 3000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set clk_outputs [get_ports -filter "direction == output" {det_t* pk_t* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max 3000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# FABRIC DOMAIN PORTS
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[7]}]
set_input_delay {*}$hclk_edge -max 3000 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0 $hclk_inputs
set hclk_outputs [get_ports {hreadyout hresp hrdata* scan_out[7]}]
set_output_delay {*}$hclk_edge -max 3000 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0 $hclk_outputs

# SCAN ENABLE
set_input_delay {*}$clk_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_edge -min 0 -add_delay [get_ports scan_en]
# scan_en changes only while the shift clocks stand still, so its fabric-clock budget has no hold check in the
# compute domain: at the compute registers' scan enables and at the memory clock gates, whose enables hold
# !scan_en and whose clocks come 75 to 120 ps after the fabric clock's. Their setup check stays as the bound of
# this crossing.
set memory_gates [get_cells {u_chbuf*_gate.u_icg u_tapmem*_gate.u_icg u_spec*_gate.u_icg}]
set_false_path -hold -from [get_clocks hclk] -to [concat [get_pins -of_objects $clk_registers -filter "name == SE"] \
    [get_pins -of_objects $memory_gates -filter "name == ENA"]]
# Nor has its compute-clock budget a hold check at the fabric registers, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects $hclk_registers -filter "name == SE"]
