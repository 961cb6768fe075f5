# Functional mode of the 1.2 GHz grade (release 2.0): the compute clock at 833 ps. Every budget that the
# specification gives as a share of a period is derived from the period below; the port budgets in ps are the
# specification's and do not move with the grade.

# CLOCKS
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period 2000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# CROSSINGS
# Every path between the two clocks ends in a synchronizer or in request fields held until a synchronized
# handshake samples them, so it gets one compute period to settle in place of a setup check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side, for the same reason.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous boundary, because the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from the fabric side either, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# MODE
# The flow leaves scan_en free, so that it also times and repairs the shift paths of gated registers.
if {![info exists scan_en_free] || !$scan_en_free} {
    # Functional mode keeps scan shift off, which also holds the test enable of every clock gate low.
    set_case_analysis 0 [get_ports scan_en]
}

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

# COMPUTE RESET
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the two flops of the reset synchronizer, so it is bounded to one compute
# period in place of a port budget. The zero input delay above gives the bound a clocked start.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes any arrival of rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# DETECTION INPUT
set det_inputs [get_ports -filter "direction == input" det_t*]
set_input_delay {*}$clk_edge -max 330 $det_inputs
set_input_delay {*}$clk_edge -min 0 $det_inputs
set det_outputs [get_ports -filter "direction == output" det_t*]
set_output_delay {*}$clk_edge -max 330 $det_outputs
set_output_delay {*}$clk_edge -min 0 $det_outputs

# PEAK OUTPUT
set pk_inputs [get_ports -filter "direction == input" pk_t*]
set_input_delay {*}$clk_edge -max 520 $pk_inputs
set_input_delay {*}$clk_edge -min 0 $pk_inputs
set pk_outputs [get_ports -filter "direction == output" pk_t*]
set_output_delay {*}$clk_edge -max 520 $pk_outputs
set_output_delay {*}$clk_edge -min 0 $pk_outputs

# AHB
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$hclk_edge -max 1000 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$hclk_edge -max 1000 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# SCAN
# The scan ports' budget is 30 % of the period of their clock, rounded up to the ps.
set clk_scan_budget [expr {int(ceil(0.30 * $clk_period))}]
set hclk_scan_budget [expr {int(ceil(0.30 * $hclk_period))}]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max $clk_scan_budget $scan_clk_inputs
set_input_delay {*}$clk_edge -min 0 $scan_clk_inputs
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max $clk_scan_budget $scan_clk_outputs
set_output_delay {*}$clk_edge -min 0 $scan_clk_outputs

set_input_delay {*}$hclk_edge -max $hclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_edge -max $hclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[7]}]

set_input_delay {*}$clk_edge -max $clk_scan_budget [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_edge -max $hclk_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_edge -min 0 -add_delay [get_ports scan_en]
