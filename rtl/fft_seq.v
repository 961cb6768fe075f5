// Sequencer of the five radix-2 FFT passes between the spectrum memories on four lanes.
module fft_seq (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    output reg          done,
    output reg          busy,

    output reg          s0_ce,
    output reg          s0_we,
    output reg  [7:0]   s0_addr,
    input  wire [127:0] s0_rdata,
    output reg          s1_ce,
    output reg          s1_we,
    output reg  [7:0]   s1_addr,
    input  wire [127:0] s1_rdata,
    output reg  [127:0] write_data,        // to both memories

    output wire [127:0] lane_a,
    output wire [127:0] lane_b,
    output reg  [31:0]  lane_w,            // shared by the four lanes
    input  wire [127:0] lane_out0,
    input  wire [127:0] lane_out1
);

    // Passes: azimuth stages 0-1, 2-3, 4-5, then elevation stages 0-1, 2-3.
    localparam [2:0] AZIMUTH_1   = 3'd0;
    localparam [2:0] AZIMUTH_2   = 3'd1;
    localparam [2:0] AZIMUTH_3   = 3'd2;
    localparam [2:0] ELEVATION_1 = 3'd3;
    localparam [2:0] ELEVATION_2 = 3'd4;

    // A pass of N groups of four points lasts 4 N + 12 cycles. Group G is read
    // at steps 4 G + 2 to 4 G + 5 and written at steps 4 G + 12 to 4 G + 15.
    localparam [8:0] AZIMUTH_LAST   = 9'd75;
    localparam [8:0] ELEVATION_LAST = 9'd267;

    // TWIDDLE TABLE

    // W64[j] = {Q, I}, Q2.14, j = 0..31
    function [31:0] twiddle;
        input [4:0] index;
        begin
            case (index)
                5'd0 : twiddle = 32'h0000_4000;
                5'd1 : twiddle = 32'hf9ba_3fb1;
                5'd2 : twiddle = 32'hf384_3ec5;
                5'd3 : twiddle = 32'hed6c_3d3f;
                5'd4 : twiddle = 32'he782_3b21;
                5'd5 : twiddle = 32'he1d5_3871;
                5'd6 : twiddle = 32'hdc72_3537;
                5'd7 : twiddle = 32'hd766_3179;
                5'd8 : twiddle = 32'hd2bf_2d41;
                5'd9 : twiddle = 32'hce87_289a;
                5'd10: twiddle = 32'hcac9_238e;
                5'd11: twiddle = 32'hc78f_1e2b;
                5'd12: twiddle = 32'hc4df_187e;
                5'd13: twiddle = 32'hc2c1_1294;
                5'd14: twiddle = 32'hc13b_0c7c;
                5'd15: twiddle = 32'hc04f_0646;
                5'd16: twiddle = 32'hc000_0000;
                5'd17: twiddle = 32'hc04f_f9ba;
                5'd18: twiddle = 32'hc13b_f384;
                5'd19: twiddle = 32'hc2c1_ed6c;
                5'd20: twiddle = 32'hc4df_e782;
                5'd21: twiddle = 32'hc78f_e1d5;
                5'd22: twiddle = 32'hcac9_dc72;
                5'd23: twiddle = 32'hce87_d766;
                5'd24: twiddle = 32'hd2bf_d2bf;
                5'd25: twiddle = 32'hd766_ce87;
                5'd26: twiddle = 32'hdc72_cac9;
                5'd27: twiddle = 32'he1d5_c78f;
                5'd28: twiddle = 32'he782_c4df;
                5'd29: twiddle = 32'hed6c_c2c1;
                5'd30: twiddle = 32'hf384_c13b;
                default: twiddle = 32'hf9ba_c04f;
            endcase
        end
    endfunction

    // Word of point `offset` (0..3 for j, j + h, j + 2h, j + 3h) of group G.
    function [7:0] point_address;
        input [2:0] pass;
        input [5:0] group;
        input [1:0] offset;
        begin
            case (pass)
                AZIMUTH_1:   point_address = {2'd0, group[3:0], offset};
                AZIMUTH_2:   point_address = {2'd0, group[3:2], offset, group[1:0]};
                AZIMUTH_3:   point_address = {2'd0, offset, group[3:0]};
                ELEVATION_1: point_address = {group[1:0], offset, group[5:2]};
                default:     point_address = {offset, group[1:0], group[5:2]};
            endcase
        end
    endfunction

    // Twiddle of the first stage (second = 0) or of the second stage of group G.
    function [4:0] twiddle_index;
        input [2:0] pass;
        input [5:0] group;
        input       second;
        input       upper;
        begin
            case (pass)
                AZIMUTH_2,
                ELEVATION_2: twiddle_index = second ? {upper, group[1:0], 2'd0} : {group[1:0], 3'd0};
                AZIMUTH_3:   twiddle_index = second ? {upper, group[3:0]} : {group[3:0], 1'b0};
                default:     twiddle_index = {second & upper, 4'd0};
            endcase
        end
    endfunction

    // STEP COUNTER

    reg [2:0] pass;
    reg [8:0] step;

    wire       elevation = (pass == ELEVATION_1) || (pass == ELEVATION_2);
    wire [8:0] last_step = elevation ? ELEVATION_LAST : AZIMUTH_LAST;
    wire [6:0] groups = elevation ? 7'd64 : 7'd16;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy && pass == ELEVATION_2 && step == last_step;
            if (start)
                busy <= 1'b1;
            else if (busy && pass == ELEVATION_2 && step == last_step)
                busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pass <= AZIMUTH_1;
            step <= 9'd0;
        end else if (busy && step == last_step) begin
            pass <= pass + 3'd1;
            step <= 9'd0;
        end else if (busy) begin
            step <= step + 9'd1;
        end
    end

    // NEXT CYCLE DECODE

    // Every control register below is loaded with its value for step + 1.
    // Phase 0..3 of a cycle is (step - 2) mod 4, and `round` is (step - 2) / 4.
    wire [8:0] next_step = step + 9'd1;
    wire [8:0] next_read = next_step - 9'd2;
    wire [8:0] next_write = next_step - 9'd12;
    wire [8:0] next_column = next_step - 9'd1;

    wire [6:0] round = next_read[8:2];
    wire [1:0] phase = next_read[1:0];
    wire [5:0] round_minus_1 = round[5:0] - 6'd1;
    wire [5:0] round_minus_2 = round[5:0] - 6'd2;
    wire [6:0] write_group = next_write[8:2];

    wire transpose = pass == ELEVATION_1;
    wire reads_s1 = (pass == AZIMUTH_2) || (pass == ELEVATION_1);

    // Points are read j + 3h first, so the first butterfly of the group takes
    // its b and then its a straight from the memory.
    wire       group_read = busy && !transpose && round < groups;
    wire [7:0] group_read_address = point_address(pass, round[5:0], ~phase);

    // Elevation pass 1 reads word 4 g + p, all four rows of column 4 g + p,
    // at steps 16 g + 1 + p for lane p, ahead of the four groups of column g.
    wire       column_read = busy && transpose && next_column[3:2] == 2'd0 && !next_column[8];
    wire [7:0] column_read_address = {2'd0, next_column[7:4], next_column[1:0]};
    wire       column_ready = busy && transpose && next_read[3:2] == 2'd0 && !next_read[8];

    wire       read_next = group_read | column_read;
    wire [7:0] read_address = transpose ? column_read_address : group_read_address;

    // Written in the order j, j + 2h, j + h, j + 3h.
    wire       write_next = busy && write_group < groups;
    wire [7:0] write_address = point_address(pass, write_group[5:0], {next_write[0], next_write[1]});

    // MEMORY REQUESTS

    always @(posedge clk) begin
        if (rst) begin
            s0_ce <= 1'b0;
            s0_we <= 1'b0;
            s1_ce <= 1'b0;
            s1_we <= 1'b0;
        end else begin
            s0_ce <= reads_s1 ? write_next : read_next;
            s0_we <= reads_s1 & write_next;
            s1_ce <= reads_s1 ? read_next : write_next;
            s1_we <= ~reads_s1 & write_next;
        end
    end

    always @(posedge clk) begin
        s0_addr <= reads_s1 ? write_address : read_address;
        s1_addr <= reads_s1 ? read_address : write_address;
    end

    // LANE CONTROL

    reg       read_from_s1;
    reg       b_from_read;
    reg       b_from_upper_0;
    reg       b_from_upper_1;
    reg       a_from_read;
    reg       a_from_column;
    reg       a_from_lower_0;
    reg       a_from_lower_1;
    reg [1:0] column_slot;
    reg [3:0] column_load;
    reg       capture_upper;
    reg       capture_lower;
    reg       write_from_lanes;
    reg       write_shift;

    // Phase 1, 3: first-stage b from memory (zero in the transpose pass).
    // Phase 2: first-stage a from memory (zero), second-stage b from upper_0.
    // Phase 0: first-stage a from memory (column), second-stage b from upper_1.
    // Phase 3 and 1 present the second-stage a from lower_0 and lower_1.
    always @(posedge clk) begin
        if (rst) begin
            b_from_read <= 1'b0;
            b_from_upper_0 <= 1'b0;
            b_from_upper_1 <= 1'b0;
            a_from_read <= 1'b0;
            a_from_column <= 1'b0;
            a_from_lower_0 <= 1'b0;
            a_from_lower_1 <= 1'b0;
            column_load <= 4'd0;
            capture_upper <= 1'b0;
            capture_lower <= 1'b0;
            write_shift <= 1'b0;
        end else begin
            b_from_read <= busy && !transpose && phase[0];
            b_from_upper_0 <= busy && phase == 2'd2;
            b_from_upper_1 <= busy && phase == 2'd0;
            a_from_read <= busy && !transpose && !phase[0];
            a_from_column <= busy && transpose && phase == 2'd0;
            a_from_lower_0 <= busy && phase == 2'd3;
            a_from_lower_1 <= busy && phase == 2'd1;
            column_load <= {4{column_ready}} & (4'd1 << phase);
            capture_upper <= busy && phase == 2'd0;
            capture_lower <= busy && phase == 2'd2;
            write_shift <= busy;
        end
    end

    // Group G of the transpose pass takes row bitrev2(G mod 4) of its column.
    always @(posedge clk) begin
        read_from_s1 <= reads_s1;
        column_slot <= {round_minus_1[0], round_minus_1[1]};
        write_from_lanes <= phase[0];
    end

    always @(posedge clk) begin
        case (phase)
            2'd1,
            2'd3:    lane_w <= twiddle(twiddle_index(pass, round[5:0], 1'b0, 1'b0));
            2'd2:    lane_w <= twiddle(twiddle_index(pass, round_minus_1, 1'b1, 1'b0));
            default: lane_w <= twiddle(twiddle_index(pass, round_minus_2, 1'b1, 1'b1));
        endcase
    end

    // GROUP BUFFER

    // upper: first-stage outputs at j + 2h, j + 3h; lower: those at j, j + h
    reg [127:0] upper_0;
    reg [127:0] upper_1;
    reg [127:0] lower_0;
    reg [127:0] lower_1;
    reg [127:0] write_hold;
    reg [511:0] column;                    // lane p at [128p+127:128p]

    always @(posedge clk) begin
        if (capture_upper) begin
            upper_0 <= lane_out0;
            upper_1 <= lane_out1;
        end
        if (capture_lower) begin
            lower_0 <= lane_out0;
            lower_1 <= lane_out1;
        end
    end

    // Each second-stage butterfly gives two points, written in two cycles.
    always @(posedge clk) begin
        if (write_shift) begin
            if (write_from_lanes) begin
                write_data <= lane_out0;
                write_hold <= lane_out1;
            end else begin
                write_data <= write_hold;
            end
        end
    end

    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : points
            wire [31:0] read_point = read_from_s1 ? s1_rdata[32*p +: 32] : s0_rdata[32*p +: 32];
            wire [31:0] column_point = column[128*p + 32*column_slot +: 32];

            always @(posedge clk) begin
                if (column_load[p])
                    column[128*p +: 128] <= s1_rdata;
            end

            assign lane_b[32*p +: 32] = ({32{b_from_read}} & read_point) | ({32{b_from_upper_0}} & upper_0[32*p +: 32]) | ({32{b_from_upper_1}} & upper_1[32*p +: 32]);
            assign lane_a[32*p +: 32] = ({32{a_from_read}} & read_point) | ({32{a_from_column}} & column_point) | ({32{a_from_lower_0}} & lower_0[32*p +: 32]) | ({32{a_from_lower_1}} & lower_1[32*p +: 32]);
        end
    endgenerate

    // CHECKS

    always @(posedge clk) begin
        if (!rst && start)
            assert (!busy) else $error("fft_seq: start while running");
        if (!rst && busy)
            assert (!(s0_ce && s1_ce && s0_we == s1_we)) else $error("fft_seq: both memories read or both written");
        // After a pass's last group the lanes take stale words, and their butterflies are never written.
        if (!rst && (a_from_read || b_from_read) && $past(group_read, 2))
            assert (read_from_s1 ? $past(s1_ce && !s1_we) : $past(s0_ce && !s0_we)) else $error("fft_seq: read data taken without a read");
        if (!rst && column_load != 4'd0)
            assert ($past(s1_ce && !s1_we)) else $error("fft_seq: column taken without a read");
    end

endmodule
