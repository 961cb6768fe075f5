// Beamforming and angle-FFT block: calibration, interpolation, 64 x 16 FFT and peak search.
module cobija_bf #(
    parameter LANES = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         det_tvalid,
    output wire         det_tready,
    input  wire [127:0] det_tdata,
    input  wire [15:0]  det_tuser,
    input  wire         det_tlast,

    output wire         pk_tvalid,
    input  wire         pk_tready,
    output wire [63:0]  pk_tdata,
    output wire [15:0]  pk_tuser,
    output wire         pk_tlast,

    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [15:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESET
    wire rst;

    reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    // FABRIC SIDE
    wire        request;
    wire        reset_ack;
    wire        fabric_reset_seen;
    wire [1:0]  request_kind;
    wire [1:0]  request_memory;
    wire [7:0]  request_word;
    wire        request_half;
    wire [31:0] request_data;
    wire        acknowledge;
    wire        response_error;
    wire [31:0] read_data;
    wire        compute_reset_seen;
    wire        fabric_reset_ack;
    wire        fabric_reset_clk;
    wire        engine_busy;
    wire        detection_toggle;
    wire        error_toggle;

    ahb_slave #(
        .LANES (LANES)
    ) u_ahb_slave (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .scan_en            (scan_en),
        .request            (request),
        .reset_ack          (reset_ack),
        .fabric_reset_seen  (fabric_reset_seen),
        .request_kind       (request_kind),
        .request_memory     (request_memory),
        .request_word       (request_word),
        .request_half       (request_half),
        .request_data       (request_data),
        .acknowledge        (acknowledge),
        .response_error     (response_error),
        .read_data          (read_data),
        .compute_reset_seen (compute_reset_seen),
        .fabric_reset_ack   (fabric_reset_ack),
        .engine_busy        (engine_busy),
        .detection_toggle   (detection_toggle),
        .error_toggle       (error_toggle)
    );

    // TAP MEMORY ACCESS
    wire         memory_claim;
    wire         config_enable;
    wire [15:0]  config_threshold;
    wire         access_active;
    wire [3:0]   access_ce;
    wire         access_we;
    wire [7:0]   access_addr;
    wire [63:0]  access_wdata;
    wire [255:0] tap_rdata;

    tap_access u_tap_access (
        .clk                (clk),
        .rst                (rst),
        .request            (request),
        .reset_ack          (reset_ack),
        .fabric_reset_seen  (fabric_reset_seen),
        .request_kind       (request_kind),
        .request_memory     (request_memory),
        .request_word       (request_word),
        .request_half       (request_half),
        .request_data       (request_data),
        .acknowledge        (acknowledge),
        .response_error     (response_error),
        .read_data          (read_data),
        .compute_reset_seen (compute_reset_seen),
        .fabric_reset_ack   (fabric_reset_ack),
        .fabric_reset_clk   (fabric_reset_clk),
        .engine_busy        (engine_busy),
        .memory_claim       (memory_claim),
        .config_enable      (config_enable),
        .config_threshold   (config_threshold),
        .active             (access_active),
        .tap_ce             (access_ce),
        .tap_we             (access_we),
        .tap_addr           (access_addr),
        .tap_wdata          (access_wdata),
        .tap_rdata          (tap_rdata)
    );

    // DETECTION INPUT
    wire [1:0]  release_half;
    wire [1:0]  half_full;
    wire [15:0] half0_tuser;
    wire [15:0] half1_tuser;
    wire        input_ce;
    wire        input_half;
    wire [7:0]  input_addr;
    wire [63:0] input_wdata;

    det_in u_det_in (
        .clk          (clk),
        .rst          (rst),
        .det_tvalid   (det_tvalid),
        .det_tready   (det_tready),
        .det_tdata    (det_tdata),
        .det_tuser    (det_tuser),
        .det_tlast    (det_tlast),
        .release_half (release_half),
        .half_full    (half_full),
        .half0_tuser  (half0_tuser),
        .half1_tuser  (half1_tuser),
        .chbuf_ce     (input_ce),
        .chbuf_half   (input_half),
        .chbuf_addr   (input_addr),
        .chbuf_wdata  (input_wdata),
        .toggle_clear (fabric_reset_clk),
        .error_toggle (error_toggle)
    );

    // CONTROL
    wire [1:0]  chbuf_read_select;
    wire        chbuf_rdata_half;
    wire        bf_start;
    wire        bf_cal_done;
    wire        bf_done;
    wire        search_start;
    wire        search_owns_s1;
    wire [15:0] search_threshold;
    wire        search_done;
    wire        pk_empty;
    wire        refine_start;
    wire        refine_done;
    wire        pk_load;
    wire [15:0] pk_load_tuser;
    wire        pk_load_clipped;
    wire        bf_clipped;
    wire        pk_valid_register;

    // the reset gates the port in its first cycle, before pk_out has cleared
    assign pk_tvalid = pk_valid_register && !rst;

    det_ctrl u_det_ctrl (
        .clk               (clk),
        .rst               (rst),
        .half_full         (half_full),
        .half0_tuser       (half0_tuser),
        .half1_tuser       (half1_tuser),
        .release_half      (release_half),
        .chbuf_read_select (chbuf_read_select),
        .chbuf_rdata_half  (chbuf_rdata_half),
        .config_enable     (config_enable),
        .config_threshold  (config_threshold),
        .memory_claim      (memory_claim),
        .busy              (engine_busy),
        .bf_start          (bf_start),
        .bf_cal_done       (bf_cal_done),
        .bf_done           (bf_done),
        .bf_clipped        (bf_clipped),
        .search_start      (search_start),
        .search_owns_s1    (search_owns_s1),
        .search_threshold  (search_threshold),
        .search_done       (search_done),
        .pk_empty          (pk_empty),
        .refine_start      (refine_start),
        .refine_done       (refine_done),
        .pk_load           (pk_load),
        .pk_load_tuser     (pk_load_tuser),
        .pk_load_clipped   (pk_load_clipped),
        .pk_tvalid         (pk_tvalid),
        .pk_tready         (pk_tready),
        .pk_tlast          (pk_tlast),
        .toggle_clear      (fabric_reset_clk),
        .detection_toggle  (detection_toggle)
    );

    // MEMORY CLOCKS
    // Each memory gets an edge only in a cycle in which it is read or written, and none in scan
    // shift, so that the shifted state neither writes nor clocks the arrays. Between accesses a
    // memory's read data holds its last word.

    // CHANNEL BUFFER
    wire        core_chbuf_ce;
    wire [7:0]  core_chbuf_addr;
    wire [63:0] chbuf0_rdata;
    wire [63:0] chbuf1_rdata;
    wire [63:0] core_chbuf_rdata;

    assign core_chbuf_rdata = chbuf_rdata_half ? chbuf1_rdata : chbuf0_rdata;

    wire chbuf0_ce = chbuf_read_select[0] ? core_chbuf_ce : (input_ce && !input_half);
    wire chbuf0_clock_enable = chbuf0_ce && !scan_en;
    wire chbuf0_clk;

    clk_gate u_chbuf0_gate (
        .clk         (clk),
        .enable      (chbuf0_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (chbuf0_clk)
    );

    sram_256x64 u_chbuf0 (
        .clk   (chbuf0_clk),
        .ce    (chbuf0_ce),
        .we    (!chbuf_read_select[0] && input_ce && !input_half),
        .addr  (chbuf_read_select[0] ? core_chbuf_addr : input_addr),
        .wdata (input_wdata),
        .rdata (chbuf0_rdata)
    );

    wire chbuf1_ce = chbuf_read_select[1] ? core_chbuf_ce : (input_ce && input_half);
    wire chbuf1_clock_enable = chbuf1_ce && !scan_en;
    wire chbuf1_clk;

    clk_gate u_chbuf1_gate (
        .clk         (clk),
        .enable      (chbuf1_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (chbuf1_clk)
    );

    sram_256x64 u_chbuf1 (
        .clk   (chbuf1_clk),
        .ce    (chbuf1_ce),
        .we    (!chbuf_read_select[1] && input_ce && input_half),
        .addr  (chbuf_read_select[1] ? core_chbuf_addr : input_addr),
        .wdata (input_wdata),
        .rdata (chbuf1_rdata)
    );

    // TAP MEMORIES
    wire [3:0]  core_tap_ce;
    wire [31:0] core_tap_addr;

    wire tapmem0_ce = access_active ? access_ce[0] : core_tap_ce[0];
    wire tapmem0_clock_enable = tapmem0_ce && !scan_en;
    wire tapmem0_clk;

    clk_gate u_tapmem0_gate (
        .clk         (clk),
        .enable      (tapmem0_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (tapmem0_clk)
    );

    sram_256x64 u_tapmem0 (
        .clk   (tapmem0_clk),
        .ce    (tapmem0_ce),
        .we    (access_we),
        .addr  (access_active ? access_addr : core_tap_addr[7:0]),
        .wdata (access_wdata),
        .rdata (tap_rdata[63:0])
    );

    wire tapmem1_ce = access_active ? access_ce[1] : core_tap_ce[1];
    wire tapmem1_clock_enable = tapmem1_ce && !scan_en;
    wire tapmem1_clk;

    clk_gate u_tapmem1_gate (
        .clk         (clk),
        .enable      (tapmem1_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (tapmem1_clk)
    );

    sram_256x64 u_tapmem1 (
        .clk   (tapmem1_clk),
        .ce    (tapmem1_ce),
        .we    (access_we),
        .addr  (access_active ? access_addr : core_tap_addr[15:8]),
        .wdata (access_wdata),
        .rdata (tap_rdata[127:64])
    );

    wire tapmem2_ce = access_active ? access_ce[2] : core_tap_ce[2];
    wire tapmem2_clock_enable = tapmem2_ce && !scan_en;
    wire tapmem2_clk;

    clk_gate u_tapmem2_gate (
        .clk         (clk),
        .enable      (tapmem2_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (tapmem2_clk)
    );

    sram_256x64 u_tapmem2 (
        .clk   (tapmem2_clk),
        .ce    (tapmem2_ce),
        .we    (access_we),
        .addr  (access_active ? access_addr : core_tap_addr[23:16]),
        .wdata (access_wdata),
        .rdata (tap_rdata[191:128])
    );

    wire tapmem3_ce = access_active ? access_ce[3] : core_tap_ce[3];
    wire tapmem3_clock_enable = tapmem3_ce && !scan_en;
    wire tapmem3_clk;

    clk_gate u_tapmem3_gate (
        .clk         (clk),
        .enable      (tapmem3_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (tapmem3_clk)
    );

    sram_256x64 u_tapmem3 (
        .clk   (tapmem3_clk),
        .ce    (tapmem3_ce),
        .we    (access_we),
        .addr  (access_active ? access_addr : core_tap_addr[31:24]),
        .wdata (access_wdata),
        .rdata (tap_rdata[255:192])
    );

    // SPECTRUM MEMORIES
    wire         core_s0_ce;
    wire         core_s0_we;
    wire [7:0]   core_s0_addr;
    wire [127:0] core_s0_wdata;
    wire [127:0] s0_rdata;
    wire         core_s1_ce;
    wire         core_s1_we;
    wire [7:0]   core_s1_addr;
    wire [127:0] core_s1_wdata;
    wire [127:0] s1_rdata;
    wire         search_s1_ce;
    wire [7:0]   search_s1_addr;

    wire s0_ce = core_s0_ce;
    wire s0_clock_enable = s0_ce && !scan_en;
    wire s0_clk;

    clk_gate u_spec0_gate (
        .clk         (clk),
        .enable      (s0_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (s0_clk)
    );

    sram_256x128 u_spec0 (
        .clk   (s0_clk),
        .ce    (s0_ce),
        .we    (core_s0_we),
        .addr  (core_s0_addr),
        .wdata (core_s0_wdata),
        .rdata (s0_rdata)
    );

    wire s1_ce = search_owns_s1 ? search_s1_ce : core_s1_ce;
    wire s1_clock_enable = s1_ce && !scan_en;
    wire s1_clk;

    clk_gate u_spec1_gate (
        .clk         (clk),
        .enable      (s1_clock_enable),
        .test_enable (1'b0),
        .gated_clk   (s1_clk)
    );

    sram_256x128 u_spec1 (
        .clk   (s1_clk),
        .ce    (s1_ce),
        .we    (!search_owns_s1 && core_s1_we),
        .addr  (search_owns_s1 ? search_s1_addr : core_s1_addr),
        .wdata (core_s1_wdata),
        .rdata (s1_rdata)
    );

    // ENGINE
    bf_core #(
        .LANES (LANES)
    ) u_bf_core (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .start       (bf_start),
        .cal_done    (bf_cal_done),
        .cal_clipped (bf_clipped),
        .done        (bf_done),
        .busy        (),
        .chbuf_ce    (core_chbuf_ce),
        .chbuf_addr  (core_chbuf_addr),
        .chbuf_rdata (core_chbuf_rdata),
        .tap_ce      (core_tap_ce),
        .tap_addr    (core_tap_addr),
        .tap_rdata   (tap_rdata),
        .s0_ce       (core_s0_ce),
        .s0_we       (core_s0_we),
        .s0_addr     (core_s0_addr),
        .s0_wdata    (core_s0_wdata),
        .s0_rdata    (s0_rdata),
        .s1_ce       (core_s1_ce),
        .s1_we       (core_s1_we),
        .s1_addr     (core_s1_addr),
        .s1_wdata    (core_s1_wdata),
        .s1_rdata    (s1_rdata)
    );

    // PEAKS
    wire [2:0]   peak_count;
    wire [359:0] peak_table;
    wire [2:0]   result_count;
    wire [255:0] results;

    peak_search u_peak_search (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .start      (search_start),
        .threshold  (search_threshold),
        .s1_ce      (search_s1_ce),
        .s1_addr    (search_s1_addr),
        .s1_rdata   (s1_rdata),
        .done       (search_done),
        .peak_count (peak_count),
        .peak_table (peak_table)
    );

    peak_refine u_peak_refine (
        .clk          (clk),
        .rst          (rst),
        .start        (refine_start),
        .peak_count   (peak_count),
        .peak_table   (peak_table),
        .done         (refine_done),
        .result_count (result_count),
        .results      (results)
    );

    pk_out u_pk_out (
        .clk       (clk),
        .rst       (rst),
        .load      (pk_load),
        .count     (result_count),
        .results   (results),
        .tuser     (pk_load_tuser),
        .clipped   (pk_load_clipped),
        .empty     (pk_empty),
        .pk_tvalid (pk_valid_register),
        .pk_tready (pk_tready),
        .pk_tdata  (pk_tdata),
        .pk_tuser  (pk_tuser),
        .pk_tlast  (pk_tlast)
    );

    // CHECKS
    wire [7:0] memory_ce = {s1_ce, s0_ce, tapmem3_ce, tapmem2_ce, tapmem1_ce, tapmem0_ce, chbuf1_ce, chbuf0_ce};
    wire [7:0] memory_clock_enable = {s1_clock_enable, s0_clock_enable, tapmem3_clock_enable, tapmem2_clock_enable,
                                      tapmem1_clock_enable, tapmem0_clock_enable, chbuf1_clock_enable, chbuf0_clock_enable};
    wire [7:0] memory_clk = {s1_clk, s0_clk, tapmem3_clk, tapmem2_clk, tapmem1_clk, tapmem0_clk, chbuf1_clk, chbuf0_clk};

    // A memory's edge must come with an access, once its enable is known after power-up.
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : memory_checks
            always @(posedge memory_clk[m]) begin
                assert (memory_ce[m] !== 1'b0 && scan_en !== 1'b1) else $error("cobija_bf: memory %0d clocked without an access", m);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst && access_active)
            assert (core_tap_ce == 4'd0) else $error("cobija_bf: tap memory read by the engine during an AHB access");
        if (!rst && search_owns_s1)
            assert (!core_s1_ce) else $error("cobija_bf: S1 used by the engine during the peak search");
        if (!rst && input_ce)
            assert (!chbuf_read_select[input_half]) else $error("cobija_bf: channel-buffer write to the half being calibrated");
        if (!rst && !scan_en)
            assert ((memory_ce & ~memory_clock_enable) == 8'd0)
                else $error("cobija_bf: memory access with its clock stopped");
    end

    // Each unit takes read data one cycle after its own request, so every request must reach the
    // memory through the owner muxes in the cycle it is made.
    always @(posedge clk) begin
        if (!rst && search_s1_ce)
            assert (s1_ce) else $error("cobija_bf: S1 request of the peak search not passed to S1");
        if (!rst && core_s1_ce)
            assert (s1_ce) else $error("cobija_bf: S1 request of the engine not passed to S1");
        if (!rst && core_s0_ce)
            assert (s0_ce) else $error("cobija_bf: S0 request not passed to S0");
        if (!rst)
            assert (((core_tap_ce | access_ce) & ~{tapmem3_ce, tapmem2_ce, tapmem1_ce, tapmem0_ce}) == 4'd0)
                else $error("cobija_bf: tap memory request not passed to its memory");
        if (!rst && core_chbuf_ce)
            assert ((chbuf_read_select[0] && chbuf0_ce) || (chbuf_read_select[1] && chbuf1_ce))
                else $error("cobija_bf: channel-buffer request not passed to a half");
        if (!rst && $past(core_chbuf_ce))
            assert ($past(chbuf_read_select[chbuf_rdata_half])) else $error("cobija_bf: samples taken from a channel-buffer half that was not read");
    end

endmodule
