// Computes the azimuth and elevation offsets of the reported peaks and forms the output beats.
module peak_refine (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire [2:0]   peak_count,
    input  wire [359:0] peak_table,
    output reg          done,
    output wire [2:0]   result_count,
    output wire [255:0] results
);

    // Division i is axis i[0] (0 azimuth, 1 elevation) of peak i[2:1]. Operands go
    // through two registered stages and then wait for the divider, which takes a new
    // pair every five cycles.

    reg [2:0] count_held;
    reg       busy;
    reg [3:0] prepare_index;
    reg [2:0] issue_index;
    reg [2:0] result_index;
    wire [3:0] division_total = {count_held, 1'b0};
    wire       last_result = ({1'b0, result_index} == division_total - 4'd1);

    // OPERAND SELECT
    wire [89:0] prepare_entry = peak_table[90 * prepare_index[2:1] +: 90];
    wire [15:0] prepare_centre = prepare_entry[15:0];
    wire [15:0] prepare_earlier = prepare_index[0] ? prepare_entry[73:58] : prepare_entry[41:26];
    wire [15:0] prepare_later = prepare_index[0] ? prepare_entry[89:74] : prepare_entry[57:42];

    reg        rise_valid;
    reg [15:0] rise_earlier;         // u = m0 - m-
    reg [15:0] rise_later;           // v = m0 - m+
    reg        operand_valid;
    reg        operand_negative;
    reg [16:0] operand_dividend;     // |u - v|
    reg [16:0] operand_divisor;      // u + v

    wire        divider_ready;
    wire        divider_done;
    wire [6:0]  divider_quotient;
    wire        issue = operand_valid & divider_ready;
    wire        operand_free = ~operand_valid | issue;
    wire        rise_advance = rise_valid & operand_free;
    wire        prepare = busy & (prepare_index != division_total) & (~rise_valid | rise_advance);

    wire [16:0] difference = {1'b0, rise_earlier} - {1'b0, rise_later};
    wire [16:0] difference_reversed = {1'b0, rise_later} - {1'b0, rise_earlier};

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            rise_valid <= 1'b0;
            operand_valid <= 1'b0;
        end else if (start) begin
            busy <= (peak_count != 3'd0);
            done <= (peak_count == 3'd0);
            rise_valid <= 1'b0;
            operand_valid <= 1'b0;
        end else begin
            done <= divider_done & last_result;
            if (divider_done & last_result)
                busy <= 1'b0;
            if (prepare)
                rise_valid <= 1'b1;
            else if (rise_advance)
                rise_valid <= 1'b0;
            if (rise_advance)
                operand_valid <= 1'b1;
            else if (issue)
                operand_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            count_held <= peak_count;
            prepare_index <= 4'd0;
            issue_index <= 3'd0;
            result_index <= 3'd0;
        end else begin
            if (prepare)
                prepare_index <= prepare_index + 4'd1;
            if (issue)
                issue_index <= issue_index + 3'd1;
            if (divider_done)
                result_index <= result_index + 3'd1;
        end
    end

    // OPERANDS
    always @(posedge clk) begin
        if (prepare) begin
            rise_earlier <= prepare_centre - prepare_earlier;
            rise_later <= prepare_centre - prepare_later;
        end
        if (rise_advance) begin
            operand_negative <= difference[16];
            operand_dividend <= difference[16] ? difference_reversed : difference;
            operand_divisor <= {1'b0, rise_earlier} + {1'b0, rise_later};
        end
    end

    // DIVIDER
    srt_div u_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (issue),
        .dividend (operand_dividend),
        .divisor  (operand_divisor),
        .ready    (divider_ready),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    // OFFSETS
    reg [7:0] offset_negative;
    reg [7:0] offset [0:7];

    always @(posedge clk) begin
        if (issue)
            offset_negative[issue_index] <= operand_negative;
        if (divider_done)
            offset[result_index] <= offset_negative[result_index] ? (8'd0 - {1'b0, divider_quotient}) : {1'b0, divider_quotient};
    end

    // BEATS
    reg [255:0] beats;
    integer     peak;

    always @(*) begin
        for (peak = 0; peak < 4; peak = peak + 1) begin
            beats[64 * peak +: 64] = {14'd0, peak[1:0], offset[2 * peak + 1], offset[2 * peak], 4'd0,
                                      peak_table[90 * peak + 22 +: 4], 2'd0, peak_table[90 * peak + 16 +: 6],
                                      peak_table[90 * peak +: 16]};
        end
        if (count_held == 3'd0)
            beats[63:0] = 64'h0100_0000_0000_0000;
    end

    assign results = beats;
    assign result_count = (count_held == 3'd0) ? 3'd1 : count_held;

    // CHECKS
    always @(posedge clk) begin
        if (!rst & issue)
            assert ({operand_divisor, 1'b0} >= 18'd2) else $error("peak_refine: divisor 2(u+v) below 2");
        if (!rst & start)
            assert (!busy) else $error("peak_refine: start while busy");
    end

endmodule
