// Beamforming core: calibration, interpolation and the angle FFT on shared lanes.
module bf_core #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    output wire         cal_done,
    output wire         cal_clipped,
    output wire         done,
    output reg          busy,

    output wire         chbuf_ce,
    output wire [7:0]   chbuf_addr,
    input  wire [63:0]  chbuf_rdata,

    output wire [3:0]   tap_ce,
    output wire [31:0]  tap_addr,
    input  wire [255:0] tap_rdata,

    output wire         s0_ce,
    output wire         s0_we,
    output wire [7:0]   s0_addr,
    output wire [127:0] s0_wdata,
    input  wire [127:0] s0_rdata,

    output wire         s1_ce,
    output wire         s1_we,
    output wire [7:0]   s1_addr,
    output wire [127:0] s1_wdata,
    input  wire [127:0] s1_rdata
);

    // PHASES

    reg calibrating;
    reg interpolating;

    wire calibrate_done;
    wire interpolate_done;
    wire transforming;
    wire transform_done;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            calibrating <= 1'b0;
            interpolating <= 1'b0;
        end else begin
            if (start)
                busy <= 1'b1;
            else if (transform_done)
                busy <= 1'b0;

            if (start)
                calibrating <= 1'b1;
            else if (calibrate_done)
                calibrating <= 1'b0;

            if (calibrate_done)
                interpolating <= 1'b1;
            else if (interpolate_done)
                interpolating <= 1'b0;
        end
    end

    assign done = transform_done;

    // CALIBRATION

    wire                  issue_valid;
    wire [2:0]            issue_tap;
    wire [5:0]            issue_group;
    wire                  issue_read;
    wire [3:0]            cal_tap_ce;
    wire [31:0]           cal_tap_addr;
    wire [LANES*32-1:0]   cal_b;
    wire [LANES*32-1:0]   cal_w;
    wire                  cal_first;
    wire [LANES*32-1:0]   cal_result;
    wire [LANES-1:0]      cal_saturated;
    wire                  cal_s1_ce;
    wire                  cal_s1_we;
    wire [7:0]            cal_s1_addr;
    wire [127:0]          cal_s1_wdata;

    tap_seq #(
        .LANES (LANES)
    ) u_tap_seq (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .chbuf_ce    (chbuf_ce),
        .chbuf_addr  (chbuf_addr),
        .tap_ce      (cal_tap_ce),
        .tap_addr    (cal_tap_addr),
        .issue_valid (issue_valid),
        .issue_tap   (issue_tap),
        .issue_group (issue_group),
        .issue_read  (issue_read),
        .cal_done    (cal_done)
    );

    gather #(
        .LANES (LANES)
    ) u_gather (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid),
        .issue_tap      (issue_tap),
        .issue_group    (issue_group),
        .issue_read     (issue_read),
        .chbuf_rdata    (chbuf_rdata),
        .tap_rdata      (tap_rdata),
        .lane_b         (cal_b),
        .lane_w         (cal_w),
        .lane_first     (cal_first),
        .lane_result    (cal_result),
        .lane_saturated (cal_saturated),
        .clipped        (cal_clipped),
        .s1_ce          (cal_s1_ce),
        .s1_we          (cal_s1_we),
        .s1_addr        (cal_s1_addr),
        .s1_wdata       (cal_s1_wdata),
        .done           (calibrate_done)
    );

    // INTERPOLATION

    wire         interp_s1_ce;
    wire [7:0]   interp_s1_addr;
    wire [3:0]   interp_tap_ce;
    wire [31:0]  interp_tap_addr;
    wire         interp_s0_ce;
    wire         interp_s0_we;
    wire [7:0]   interp_s0_addr;
    wire [127:0] interp_s0_wdata;

    interp u_interp (
        .clk       (clk),
        .rst       (rst),
        .start     (calibrate_done),
        .done      (interpolate_done),
        .s1_ce     (interp_s1_ce),
        .s1_addr   (interp_s1_addr),
        .s1_rdata  (s1_rdata),
        .tap_ce    (interp_tap_ce),
        .tap_addr  (interp_tap_addr),
        .tap_rdata (tap_rdata),
        .s0_ce     (interp_s0_ce),
        .s0_we     (interp_s0_we),
        .s0_addr   (interp_s0_addr),
        .s0_wdata  (interp_s0_wdata)
    );

    // FFT

    wire         fft_s0_ce;
    wire         fft_s0_we;
    wire [7:0]   fft_s0_addr;
    wire         fft_s1_ce;
    wire         fft_s1_we;
    wire [7:0]   fft_s1_addr;
    wire [127:0] fft_wdata;
    wire [127:0] fft_a;
    wire [127:0] fft_b;
    wire [31:0]  fft_w;
    wire [127:0] fft_out0;
    wire [127:0] fft_out1;

    fft_seq u_fft_seq (
        .clk        (clk),
        .rst        (rst),
        .start      (interpolate_done),
        .done       (transform_done),
        .busy       (transforming),
        .s0_ce      (fft_s0_ce),
        .s0_we      (fft_s0_we),
        .s0_addr    (fft_s0_addr),
        .s0_rdata   (s0_rdata),
        .s1_ce      (fft_s1_ce),
        .s1_we      (fft_s1_we),
        .s1_addr    (fft_s1_addr),
        .s1_rdata   (s1_rdata),
        .write_data (fft_wdata),
        .lane_a     (fft_a),
        .lane_b     (fft_b),
        .lane_w     (fft_w),
        .lane_out0  (fft_out0),
        .lane_out1  (fft_out1)
    );

    // LANES

    wire lane_clk;

    clk_gate u_lane_gate (
        .clk         (clk),
        .enable      (calibrating | transforming),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    genvar p;

    // Lanes 0 to 3 run calibration and FFT. A fifth lane only calibrates, so
    // it has a clock gate of its own and its butterfly inputs are tied off.
    generate
        for (p = 0; p < LANES; p = p + 1) begin : lanes
            wire        lane_clock;
            wire        butterfly;
            wire [31:0] in_a;
            wire [31:0] in_b;
            wire [31:0] in_w;
            wire [31:0] out0;
            wire [31:0] out1;

            if (p < 4) begin : transform_lane
                assign lane_clock = lane_clk;
                assign butterfly = transforming;
                assign in_a = fft_a[32*p +: 32];            // zero outside the passes
                assign in_b = transforming ? fft_b[32*p +: 32] : cal_b[32*p +: 32];
                assign in_w = transforming ? fft_w : cal_w[32*p +: 32];
                assign fft_out0[32*p +: 32] = out0;
                assign fft_out1[32*p +: 32] = out1;
            end else begin : calibration_lane
                clk_gate u_cal_gate (
                    .clk         (clk),
                    .enable      (calibrating),
                    .test_enable (scan_en),
                    .gated_clk   (lane_clock)
                );

                assign butterfly = 1'b0;
                assign in_a = 32'd0;
                assign in_b = cal_b[32*p +: 32];
                assign in_w = cal_w[32*p +: 32];
            end

            lane u_lane (
                .clk              (lane_clock),
                .butterfly_mode   (butterfly),
                .accumulate_first (cal_first),
                .in_a             (in_a),
                .in_b             (in_b),
                .in_w             (in_w),
                .cal_result       (cal_result[32*p +: 32]),
                .cal_saturated    (cal_saturated[p]),
                .butterfly_out0   (out0),
                .butterfly_out1   (out1)
            );
        end
    endgenerate

    // MEMORY PORTS

    assign tap_ce = calibrating ? cal_tap_ce : interp_tap_ce;
    assign tap_addr = calibrating ? cal_tap_addr : interp_tap_addr;

    assign s0_ce = interpolating ? interp_s0_ce : fft_s0_ce;
    assign s0_we = interpolating ? interp_s0_we : fft_s0_we;
    assign s0_addr = interpolating ? interp_s0_addr : fft_s0_addr;
    assign s0_wdata = interpolating ? interp_s0_wdata : fft_wdata;

    assign s1_ce = calibrating ? cal_s1_ce : interpolating ? interp_s1_ce : fft_s1_ce;
    assign s1_we = calibrating ? cal_s1_we : fft_s1_we;
    assign s1_addr = calibrating ? cal_s1_addr : interpolating ? interp_s1_addr : fft_s1_addr;
    assign s1_wdata = calibrating ? cal_s1_wdata : fft_wdata;

    // CHECKS

    always @(posedge clk) begin
        if (!rst && start)
            assert (!busy) else $error("bf_core: start while busy");
        if (!rst && !busy)
            assert (!s0_ce && !s1_ce && tap_ce == 4'd0 && !chbuf_ce) else $error("bf_core: memory request while idle");
    end

    // A stopped memory holds its last word. Gather takes the four tap words one cycle after an even
    // tap's issue and lane 4's bank word one cycle after an odd tap's, and only lanes 2 to 4 of
    // group 38, which hold no channel and are masked, take words that were not read.
    always @(posedge clk) begin
        if (!rst && LANES == 5 && $past(issue_valid && !issue_tap[0]))
            assert ($past(tap_ce[1:0]) == 2'b11 && ($past(tap_ce[3:2]) == 2'b11 || $past(issue_group) == 6'd38))
                else $error("bf_core: tap words taken without a read");
        if (!rst && LANES == 5 && $past(issue_valid && issue_tap[0]))
            assert ($past(tap_ce) == (4'd1 << $past(issue_group[1:0])) || $past(issue_group) == 6'd38)
                else $error("bf_core: bank word of lane 4 taken without a read");
    end

endmodule
