# DESIGN AND FILES
set design cobija_bf
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/cobija_bf.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/cobija_bf_flow.sdc"}]
set threads 4

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]

# Slow corner only. The memories have a typical view alone.
set liberty_files {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
set site asap7sc7p5t
# The outline is fixed with chip integration. It was sized at the RTL freeze for 53% starting
# utilization, and the floorplan reports what the current netlist gives inside it.
set die_width 179.496           ;# bounding box, 3,324 sites
set die_height 188.460          ;# 698 rows
set notch_width 53.838          ;# north-east corner, for the CFAR detector
set notch_height 75.330
set core_margin 2.16            ;# die edge to core, 40 sites and 8 rows
set utilization 0.53            ;# cells, taps and macros over the L's core area, at the start of placement
set utilization_tolerance 0.03
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30                ;# most distance from a tap that the kit allows
set short_row 14.0              ;# narrower rows beside a macro and the core edge: the macro goes flush

# MACROS
set macro_halo 2.16
set west_strip 16.2             ;# AHB, crossings and scan logic west of S0
set tapmem_channel 10.8         ;# between the pin sides of a facing pair
set tapmem_gap 8.1              ;# logic between the tap memories and S0, S1
set chbuf_offset 16.2           ;# det_in logic between S1 and the channel buffers
set chbuf_gap 1.08              ;# abutted, the two channel buffers left an M4 spacing violation at the seam

# PINS
# The pins are fixed with chip integration: the 1.2 GHz grade keeps release 1.1's, read from its abstract.
set pin_source views/1.1/cobija_bf.lef
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.3               ;# pin length into the die
set pin_inset 0.1               ;# detection pins end this far inside the notch edge, where the router flags pins on it
set pin_spacing 0.4
set clock_pins_from 0.30        ;# clk and rst_n, share of the die width
set clock_pins_to 0.45
set peak_pins_from 0.50
set peak_pins_to 0.95

# GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m5_offset 1.5
set m6_width 0.288
set m6_pitch 4.32
set m6_offset 1.504
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m7_cut_pitch {0.34 0.08}    ;# V6 cut spacing of the deck
set macro_m5_pitch 2.16
set memory_grid_halo 1.0        ;# core straps stop this far from a memory

# SCAN
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.*)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_enable_port scan_en
set reset_port rst_n            ;# sampled by the reset synchronizer
set scan_chains_clk 7           ;# chains 0 to 6
set scan_chain_hclk 7
set scan_bin 2.16               ;# column width of the stitching order

# SLICES
# Field, pin band of the spectrum memories, bit layout and column group. A packed field has bit k
# at pin 32p + k; a real or imaginary field of 40 bits has bit j at the I or Q pin of bit j - 14.
set slice_fields {
    operand_a         read   packed  operands
    operand_b         read   packed  operands
    operand_w         read   packed  operands
    product_sum_re    read   real    products
    product_sum_im    read   imag    products
    product_carry_re  read   real    products
    product_carry_im  read   imag    products
    accumulator_re    read   real    accumulators
    accumulator_im    read   imag    accumulators
    butterfly_0       write  packed  butterflies
    butterfly_1       write  packed  butterflies
}
set slice_groups {operands 0.10 products 0.45 accumulators 0.75 butterflies 0.45}   ;# share of the lane array width
set slice_pitch 1.62            ;# fits the widest scan flop, SDFHx3
set slice_offset 14             ;# result bit 0 of a 40-bit field
set slice_target 2.0            ;# most a register may stand from its site after routing, um
set slice_lane_pattern {^(.*?)u_lane([0-9]*)\.(?:[^.]+\.)*([a-z_0-9]+)\[([0-9]+)\]}   ;# path, lane, field, bit
set slice_lanes 5               ;# lanes 0 to 3 face the spectrum pins, lane 4 only calibrates
set calibration_lane 4
set calibration_drop 11.88      ;# the calibration lane takes the rows of lane 0 this far down, under the array

# PLACEMENT
set routing_layers M2-M7
# Most SLVT cells a stage may leave after its repair, in percent of the standard cells: the specification's cap.
set slvt_limit 32
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}
set place_density 0.62
set west_strip_density 20       ;# percent of the strip beside S0 open to the placer

# CLOCK TREE
set memory_gate_cell ICGx8DC_ASAP7_75t_L ;# drives a memory's clock pin alone, as fast as the leaf buffer it replaces

# SPARES
# One cluster of the full mix on a square lattice. A lattice of pitch p leaves every point within p
# (Manhattan) of a node, and the target of 25 um less 5 um for the cluster's own spread and the
# later legalization gives 20 um, both for the pitch and for the reach checked at insertion.
set spare_mix {
    INVx2_ASAP7_75t_L     2
    BUFx4_ASAP7_75t_L     1
    NAND2x1_ASAP7_75t_L   2
    NOR2x1_ASAP7_75t_L    2
    AOI21x1_ASAP7_75t_L   1
    OAI21x1_ASAP7_75t_L   1
    AO22x1_ASAP7_75t_L    2
    AOI22x1_ASAP7_75t_L   1
    XOR2x2_ASAP7_75t_L    1
    DFFHQNx1_ASAP7_75t_L  2
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 18         ;# tied pins per tie cell, two tie cells a cluster
set spare_pitch 20.0
set spare_reach 20.0
set spare_target 25.0           ;# most distance from a register to each type of a cluster, um
set spare_merge 8.0             ;# lattice nodes moved closer than this share one cluster
set spare_clearance 1.0         ;# from macro halos, slice columns and pin channels
set spare_edge 3.0              ;# from the core edge, where the port buffers stand
set spare_width 6.0             ;# a cluster's box, two rows of cells
set spare_height 0.54
set spare_channel_width 4.3       ;# a cluster in a pin channel, three rows
set revision_pattern {^u_ahb_slave\.u_revision\.u_bit([0-9]+)_(low|high)$}
