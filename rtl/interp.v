// Grid interpolation of the calibrated channels in S1 into the first azimuth input in S0.
module interp (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    output reg          done,
    output reg          s1_ce,
    output wire [7:0]   s1_addr,
    input  wire [127:0] s1_rdata,
    output wire [3:0]   tap_ce,
    output wire [31:0]  tap_addr,
    input  wire [255:0] tap_rdata,
    output reg          s0_ce,
    output wire         s0_we,
    output wire [7:0]   s0_addr,
    output reg  [127:0] s0_wdata
);

    // Column j of the schedule is azimuth bitrev5(j) and goes to S0 word 2 j.
    // Its map is read at step 8 j and its eight S1 reads are addressed at steps 8 j + 3 to 8 j + 10.

    // STEP
    reg       active;
    reg [8:0] step;

    always @(posedge clk) begin
        if (rst)
            active <= 1'b0;
        else if (start)
            active <= 1'b1;
        else if (done)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (start)
            step <= 9'd0;
        else if (active)
            step <= step + 9'd1;
    end

    // GRID MAP
    reg       map_ce;
    reg [3:0] map_word;

    wire       map_next = start || (active && step[2:0] == 3'd7 && step[8:3] < 6'd31);
    wire [3:0] next_column = start ? 4'd0 : step[6:3] + 4'd1;

    always @(posedge clk) begin
        if (rst)
            map_ce <= 1'b0;
        else
            map_ce <= map_next;
    end

    always @(posedge clk) begin
        map_word <= {next_column[0], next_column[1], next_column[2], next_column[3]};
    end

    assign tap_ce = {4{map_ce}};
    assign tap_addr = {4{4'hc, map_word}};

    // Entry e of the column sits in tap memory e, in the upper half for odd azimuth.
    reg [31:0] channel_a;
    reg [31:0] channel_b;
    reg [7:0]  mode;

    wire map_ready = active && step[2:0] == 3'd1 && !step[8];
    wire map_half = step[7];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entries
            always @(posedge clk) begin
                if (map_ready) begin
                    channel_a[8*e +: 8] <= tap_rdata[64*e + 32*map_half +: 8];
                    channel_b[8*e +: 8] <= tap_rdata[64*e + 32*map_half + 8 +: 8];
                    mode[2*e +: 2] <= tap_rdata[64*e + 32*map_half + 16 +: 2];
                end
            end
        end
    endgenerate

    // S1 READS
    // Two reads an entry, A then B, skipped where the value reads as zero.
    wire       read_next = active && step >= 9'd2 && step <= 9'd257;
    wire       read_second = step[0];
    wire [1:0] read_element = step[2:1] - 2'd1;
    wire [7:0] read_channel = read_second ? channel_b[8*read_element +: 8] : channel_a[8*read_element +: 8];
    wire [1:0] read_mode = mode[2*read_element +: 2];
    wire       read_needed = read_second ? read_mode == 2'd2 : (read_mode == 2'd1 || read_mode == 2'd2);

    reg [5:0] read_word;
    reg       fetch_valid;
    reg       fetch_second;
    reg       fetch_mean;
    reg [1:0] fetch_element;
    reg [1:0] fetch_slot;

    always @(posedge clk) begin
        if (rst) begin
            s1_ce <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            s1_ce <= read_next && read_needed && read_channel < 8'd192;
            fetch_valid <= read_next;
        end
    end

    always @(posedge clk) begin
        read_word <= read_channel[7:2];
        fetch_second <= read_second;
        fetch_mean <= read_mode == 2'd2;
        fetch_element <= read_element;
        fetch_slot <= read_channel[1:0];
    end

    assign s1_addr = {2'd0, read_word};

    // READ DATA
    reg       data_valid;
    reg       data_keep;
    reg       data_second;
    reg       data_mean;
    reg [1:0] data_element;
    reg [1:0] data_slot;

    always @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= fetch_valid;
    end

    always @(posedge clk) begin
        data_keep <= s1_ce;
        data_second <= fetch_second;
        data_mean <= fetch_mean;
        data_element <= fetch_element;
        data_slot <= fetch_slot;
    end

    reg        value_valid;
    reg        value_second;
    reg        value_mean;
    reg [1:0]  value_element;
    reg [31:0] value;
    reg [31:0] first_value;

    always @(posedge clk) begin
        if (rst)
            value_valid <= 1'b0;
        else
            value_valid <= data_valid;
    end

    always @(posedge clk) begin
        value_second <= data_second;
        value_mean <= data_mean;
        value_element <= data_element;
        value <= data_keep ? s1_rdata[32*data_slot +: 32] : 32'd0;
        if (value_valid && !value_second)
            first_value <= value;
    end

    // GRID VALUE
    // Half-even rounding of the sum adds its bit 1 before the shift, and that bit comes from the two low bits.
    wire        round_i = first_value[1] ^ value[1] ^ (first_value[0] & value[0]);
    wire        round_q = first_value[17] ^ value[17] ^ (first_value[16] & value[16]);
    wire [16:0] sum_i = {first_value[15], first_value[15:0]} + {value[15], value[15:0]} + {16'd0, round_i};
    wire [16:0] sum_q = {first_value[31], first_value[31:16]} + {value[31], value[31:16]} + {16'd0, round_q};
    wire [15:0] mean_i = sum_i[16:1];
    wire [15:0] mean_q = sum_q[16:1];
    wire [31:0] grid_value = value_mean ? {mean_q, mean_i} : first_value;

    wire word_complete = value_valid && value_second && value_element == 2'd3;

    // S0 WRITES
    // The word after each grid word is the zero padding of the same azimuth pass.
    reg       zero_next;
    reg [5:0] write_word;

    always @(posedge clk) begin
        if (rst) begin
            s0_ce <= 1'b0;
            zero_next <= 1'b0;
            done <= 1'b0;
        end else begin
            s0_ce <= word_complete || zero_next;
            zero_next <= word_complete;
            done <= s0_ce && write_word == 6'd63;
        end
    end

    always @(posedge clk) begin
        if (start)
            write_word <= 6'd63;
        else if (word_complete || zero_next)
            write_word <= write_word + 6'd1;
    end

    assign s0_we = s0_ce;
    assign s0_addr = {2'd0, write_word};

    integer slot;

    always @(posedge clk) begin
        if (zero_next)
            s0_wdata <= 128'd0;
        else if (value_valid && value_second) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (value_element == slot)
                    s0_wdata[32*slot +: 32] <= grid_value;
            end
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (!rst && start)
            assert (!active) else $error("interp: start while running");
        // The grid map is taken in the cycle after this one, so it must be read now.
        if (!rst && active && step[2:0] == 3'd0 && !step[8])
            assert (map_ce) else $error("interp: grid map taken without a read");
    end

endmodule
