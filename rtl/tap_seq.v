// Calibration read sequencer for the channel buffer and the tap memories.
module tap_seq #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    output reg         chbuf_ce,
    output reg  [7:0]  chbuf_addr,
    output wire [3:0]  tap_ce,
    output wire [31:0] tap_addr,
    output reg         issue_valid,
    output reg  [2:0]  issue_tap,
    output reg  [5:0]  issue_group,
    output wire        issue_read,
    output reg         cal_done
);

    localparam [5:0] LAST_GROUP = (LANES == 5) ? 38 : 47;
    localparam [8:0] LANE_COUNT = LANES[8:0];

    // NEXT GROUP AND TAP
    wire       at_end     = issue_tap == 3'd7 && issue_group == LAST_GROUP;
    wire       next_valid = start || (issue_valid && !at_end);
    wire [2:0] next_tap   = start ? 3'd0 : issue_tap + 3'd1;
    wire [5:0] next_group = start ? 6'd0 : issue_group + {5'd0, issue_tap == 3'd7};

    // The newest sample of the step is the one lane LANES-1 takes.
    wire [8:0] newest = LANE_COUNT * {3'd0, next_group} + LANE_COUNT - 9'd4 + {6'd0, next_tap};

    // STEP AND CHANNEL BUFFER
    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            chbuf_ce <= 1'b0;
            cal_done <= 1'b0;
        end else begin
            issue_valid <= next_valid;
            chbuf_ce <= next_valid && newest < 9'd192;
            cal_done <= issue_valid && at_end;
        end
    end

    always @(posedge clk) begin
        if (next_valid) begin
            issue_tap <= next_tap;
            issue_group <= next_group;
            chbuf_addr <= newest[8:1];
        end
    end

    assign issue_read = chbuf_ce;

    // TAP MEMORIES
    // The low two address bits are the tap pair, so they come from issue_tap.
    generate
        if (LANES == 5) begin : five
            reg  [3:0] enable;
            reg  [5:0] row;
            wire [3:0] bank = 4'd1 << next_group[1:0];
            wire       channels_left = next_group < 6'd38;

            // Lanes 0 to 3 read on even taps, lane 4 reads its bank on odd taps, from word 208 up.
            always @(posedge clk) begin
                if (rst)
                    enable <= 4'd0;
                else if (next_tap[0])
                    enable <= {4{next_valid && channels_left}} & bank;
                else
                    enable <= {{2{next_valid && channels_left}}, {2{next_valid}}};
            end

            always @(posedge clk) begin
                if (next_valid && next_tap[0])
                    row <= 6'd52 + {2'd0, next_group[5:2]};
                else if (next_valid)
                    row <= next_group;
            end

            assign tap_ce = enable;
            assign tap_addr = {4{row, issue_tap[2:1]}};
        end else begin : four
            assign tap_ce = {4{issue_valid}};
            assign tap_addr = {4{issue_group, issue_tap[2:1]}};
        end
    endgenerate

    // CHECKS
    always @(posedge clk) begin
        if (!rst && start)
            assert (!issue_valid) else $error("tap_seq: start while calibrating");
    end

endmodule
