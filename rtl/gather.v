// Calibration sample window, steering onto the lanes and result write-back to S1.
module gather #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  issue_valid,
    input  wire [2:0]            issue_tap,
    input  wire [5:0]            issue_group,
    input  wire                  issue_read,
    input  wire [63:0]           chbuf_rdata,
    input  wire [255:0]          tap_rdata,
    output wire [LANES*32-1:0]   lane_b,
    output wire [LANES*32-1:0]   lane_w,
    output reg                   lane_first,
    input  wire [LANES*32-1:0]   lane_result,
    input  wire [LANES-1:0]      lane_saturated,
    output reg                   clipped,
    output reg                   s1_ce,
    output wire                  s1_we,
    output wire [7:0]            s1_addr,
    output reg  [127:0]          s1_wdata,
    output reg                   done
);

    // Position j of the window holds sample LANES * group - 3 + j.
    localparam       WINDOW = LANES + 7;
    localparam [3:0] NEWEST = LANES[3:0] - 4'd1;

    genvar p;

    // LOAD STAGE
    reg       load_valid;
    reg [2:0] load_tap;
    reg       load_first_group;
    reg       load_read;

    always @(posedge clk) begin
        if (rst)
            load_valid <= 1'b0;
        else
            load_valid <= issue_valid;
    end

    always @(posedge clk) begin
        load_tap <= issue_tap;
        load_first_group <= issue_group == 6'd0;
        load_read <= issue_read;
    end

    // STEER STAGE AND RESULT TIMING
    reg [7:0] steer_select;
    reg       last_steer;
    reg       last_operand;
    reg       last_product;
    reg       result_ready;

    always @(posedge clk) begin
        if (rst) begin
            steer_select <= 8'd0;
            lane_first <= 1'b0;
            last_steer <= 1'b0;
            last_operand <= 1'b0;
            last_product <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            steer_select <= {8{load_valid}} & (8'd1 << load_tap);
            lane_first <= load_valid && load_tap == 3'd0;
            last_steer <= load_valid && load_tap == 3'd7;
            last_operand <= last_steer;
            last_product <= last_operand;
            result_ready <= last_product;
        end
    end

    // GATED CLOCK
    wire extra_enable;
    wire extra_write;
    wire parity;
    wire base_odd;
    wire window_clk;

    clk_gate u_window_gate (
        .clk         (clk),
        .enable      (load_valid | result_ready | extra_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // WINDOW
    // The word read for a step carries the newest sample, which lane LANES-1 takes at that step.
    wire [3:0]  newest_position = NEWEST + {1'b0, load_tap};
    wire [3:0]  low_position = newest_position - {3'd0, parity};
    wire [15:0] take_low = {15'd0, load_valid} << low_position;
    wire [15:0] take_high = take_low << 1;
    wire        shift = load_valid && load_tap == 3'd0;

    wire [63:0]          load_data = load_read ? chbuf_rdata : 64'd0;
    reg  [WINDOW*32-1:0] window;
    wire [WINDOW*32-1:0] shifted = load_first_group ? {WINDOW*32{1'b0}} : window >> (32 * LANES);

    generate
        for (p = 0; p < WINDOW; p = p + 1) begin : positions
            always @(posedge window_clk) begin
                if (take_low[p])
                    window[32*p +: 32] <= load_data[31:0];
                else if (take_high[p])
                    window[32*p +: 32] <= load_data[63:32];
                else if (shift && p < LANES - 1)
                    window[32*p +: 32] <= shifted[32*p +: 32];
            end
        end
    endgenerate

    // STEERING
    // Lane p takes window position p + tap.
    generate
        for (p = 0; p < LANES; p = p + 1) begin : steering
            reg [31:0] sample;

            always @(*) begin : select
                integer k;
                sample = 32'd0;
                for (k = 0; k < 8; k = k + 1)
                    sample = sample | ({32{steer_select[k]}} & window[32*(p+k) +: 32]);
            end

            assign lane_b[32*p +: 32] = sample;
        end
    endgenerate

    // TAPS AND WRITE-BACK
    wire             write_next = result_ready | extra_write;
    wire [LANES-1:0] written_lanes;
    reg  [5:0]       write_word;

    generate
        if (LANES == 5) begin : five
            reg [1:0]   load_bank;
            reg         steer_valid;
            reg         steer_odd;
            reg [1:0]   steer_bank;
            reg [255:0] tap_pair;
            reg [31:0]  extra_odd;
            reg [1:0]   pack_count;
            reg [127:0] carry;
            reg         second_write;

            // Lane 4 reads its bank one cycle after the others, so its even tap comes straight from the memory.
            wire [63:0] bank_word = tap_rdata[64*steer_bank +: 64];

            always @(posedge clk) begin
                if (rst) begin
                    steer_valid <= 1'b0;
                    second_write <= 1'b0;
                end else begin
                    steer_valid <= load_valid;
                    second_write <= result_ready && pack_count == 2'd3;
                end
            end

            always @(posedge clk) begin
                load_bank <= issue_group[1:0];
                steer_odd <= load_tap[0];
                steer_bank <= load_bank;
            end

            // Sample 5 g + 1 + tap is odd for even groups at even taps.
            assign parity = ~load_bank[0] ^ load_tap[0];
            assign base_odd = load_bank[0];

            always @(posedge window_clk) begin
                if (load_valid && !load_tap[0])
                    tap_pair <= tap_rdata;
                if (steer_valid && !steer_odd)
                    extra_odd <= bank_word[63:32];
            end

            for (p = 0; p < 4; p = p + 1) begin : pairs
                assign lane_w[32*p +: 32] = steer_odd ? tap_pair[64*p+32 +: 32] : tap_pair[64*p +: 32];
            end
            assign lane_w[159:128] = steer_odd ? extra_odd : bank_word[31:0];

            // Five results a group go out as words of four channels, with the remainder carried.
            always @(posedge clk) begin
                if (load_valid && load_first_group && load_tap == 3'd0)
                    pack_count <= 2'd0;
                else if (result_ready)
                    pack_count <= pack_count + 2'd1;
            end

            always @(posedge window_clk) begin
                if (result_ready) begin
                    case (pack_count)
                        2'd0: begin
                            s1_wdata <= lane_result[127:0];
                            carry[31:0] <= lane_result[159:128];
                        end
                        2'd1: begin
                            s1_wdata <= {lane_result[95:0], carry[31:0]};
                            carry[63:0] <= lane_result[159:96];
                        end
                        2'd2: begin
                            s1_wdata <= {lane_result[63:0], carry[63:0]};
                            carry[95:0] <= lane_result[159:64];
                        end
                        default: begin
                            s1_wdata <= {lane_result[31:0], carry[95:0]};
                            carry <= lane_result[159:32];
                        end
                    endcase
                end else if (second_write) begin
                    s1_wdata <= carry;
                end
            end

            assign extra_enable = steer_valid | second_write;
            assign extra_write = second_write;

            // Group 38 holds channels 190 and 191 in lanes 0 and 1. Its results are ready at
            // write word 46, and the other three lanes hold no channel there.
            assign written_lanes = (write_word == 6'd46 && pack_count == 2'd2) ? 5'b00011 : 5'b11111;
        end else begin : four
            reg [127:0] tap_delay;

            for (p = 0; p < 4; p = p + 1) begin : delays
                always @(posedge window_clk) begin
                    if (load_valid)
                        tap_delay[32*p +: 32] <= load_tap[0] ? tap_rdata[64*p+32 +: 32] : tap_rdata[64*p +: 32];
                end
            end

            always @(posedge window_clk) begin
                if (result_ready)
                    s1_wdata <= lane_result;
            end

            assign lane_w = tap_delay;
            assign parity = load_tap[0];
            assign base_odd = 1'b0;
            assign extra_enable = 1'b0;
            assign extra_write = 1'b0;
            assign written_lanes = {LANES{1'b1}};
        end
    endgenerate

    // S1 WRITE PORT

    always @(posedge clk) begin
        if (rst) begin
            s1_ce <= 1'b0;
            done <= 1'b0;
        end else begin
            s1_ce <= write_next;
            done <= s1_ce && write_word == 6'd47;
        end
    end

    // The word starts one below 0, so every write request steps it.
    always @(posedge clk) begin
        if (load_valid && load_first_group && load_tap == 3'd0)
            write_word <= 6'd63;
        else if (write_next)
            write_word <= write_word + 6'd1;
    end

    assign s1_we = s1_ce;
    assign s1_addr = {2'd0, write_word};

    // SATURATION FLAG
    always @(posedge clk) begin
        if (rst)
            clipped <= 1'b0;
        else if (load_valid && load_first_group && load_tap == 3'd0)
            clipped <= 1'b0;
        else if (result_ready && |(lane_saturated & written_lanes))
            clipped <= 1'b1;
    end

    // CHECKS
    // A word lands on an even sample and holds the newest one, which lane LANES-1 takes at the next edge,
    // three cycles after the address of the word was registered.
    always @(posedge clk) begin
        if (!rst && load_valid)
            assert (low_position[0] != base_odd && (take_low[newest_position] || take_high[newest_position]))
                else $error("gather: window load misses the newest sample");
        if (!rst && s1_ce)
            assert (write_word < 6'd48) else $error("gather: S1 write beyond word 47");
    end

endmodule
