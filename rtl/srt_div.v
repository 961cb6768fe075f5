// Radix-4 SRT divider returning floor(64 * dividend / divisor) for dividend <= divisor.
module srt_div (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [16:0] dividend,
    input  wire [16:0] divisor,
    output wire        ready,
    output reg         done,
    output reg  [6:0]  quotient
);

    // Digits -2..2 with a carry-save partial remainder and on-the-fly quotient
    // conversion, after "Divider design study notes" (sections 6 and 7). Digit
    // selection takes the sign of a short estimate of 4w - kD for k = 3/2, 1/2,
    // -1/2, -3/2, after "Circuit configuration and evaluation based on the
    // logic-circuit realization of high-radix SRT division" (section 2).
    //
    // The remainder has 23 bits with 19 fraction bits, and the normalised divisor
    // D in [1/2, 1) sits at bits 18..2. It starts at dividend / 4, so four digits
    // give 64 * dividend / divisor.

    reg [2:0]  stage;                 // 0 idle, 1..4 digit steps, 5 correction
    reg [16:0] divisor_normal;
    reg [6:0]  divisor_three_half;    // floor(64 * 3D / 2)
    reg [22:0] remainder_sum;
    reg [22:0] remainder_carry;
    reg [6:0]  quotient_plain;
    reg [6:0]  quotient_minus;

    assign ready = (stage == 3'd0) | (stage == 3'd5);

    // NORMALISATION
    reg [4:0] leading_zeros;
    integer bit_index;

    always @(*) begin
        leading_zeros = 5'd16;
        for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin
            if (divisor[bit_index])
                leading_zeros = 5'd16 - bit_index[4:0];
        end
    end

    wire [18:0] divisor_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};
    wire [16:0] divisor_shifted = divisor << leading_zeros;
    wire [16:0] dividend_shifted = dividend << leading_zeros;
    wire [18:0] triple_shifted = divisor_triple << leading_zeros;

    // DIGIT SELECTION
    // Sign of sum + carry + constant through one carry-save row and a 10-bit adder
    function estimate_sign;
        input [9:0] sum_part;
        input [9:0] carry_part;
        input [9:0] constant_part;
        reg   [9:0] partial_sum;
        reg   [9:0] partial_carry;
        reg   [9:0] total;
        begin
            partial_sum = sum_part ^ carry_part ^ constant_part;
            partial_carry = {(sum_part[8:0] & carry_part[8:0]) | (sum_part[8:0] & constant_part[8:0]) | (carry_part[8:0] & constant_part[8:0]), 1'b0};
            total = partial_sum + partial_carry;
            estimate_sign = total[9];
        end
    endfunction

    wire [9:0] sum_top = remainder_sum[20:11];
    wire [9:0] carry_top = remainder_carry[20:11];
    wire [9:0] divisor_half = {5'b00000, divisor_normal[16:12]};
    wire [9:0] divisor_three = {3'b000, divisor_three_half};

    // ~x stands for -x here, and the missing unit in the last place stays inside the overlap
    wire below_high = estimate_sign(sum_top, carry_top, ~divisor_three);
    wire below_mid_high = estimate_sign(sum_top, carry_top, ~divisor_half);
    wire below_mid_low = estimate_sign(sum_top, carry_top, divisor_half);
    wire below_low = estimate_sign(sum_top, carry_top, divisor_three);

    wire digit_negative = below_mid_low;
    wire digit_positive = ~below_mid_high;
    wire digit_two = digit_positive ? ~below_high : below_low;
    wire digit_one = (digit_positive | digit_negative) & ~digit_two;

    // REMAINDER STEP
    wire [22:0] divisor_once = {4'b0000, divisor_normal, 2'b00};
    wire [22:0] divisor_twice = {3'b000, divisor_normal, 3'b000};
    wire [22:0] multiple_magnitude = digit_two ? divisor_twice : (digit_one ? divisor_once : 23'd0);
    wire [22:0] multiple = digit_positive ? ~multiple_magnitude : multiple_magnitude;
    wire [22:0] shifted_sum = {remainder_sum[20:0], 2'b00};
    wire [22:0] shifted_carry = {remainder_carry[20:0], 2'b00};
    wire [22:0] next_sum = shifted_sum ^ shifted_carry ^ multiple;
    wire [22:0] next_majority = (shifted_sum & shifted_carry) | (shifted_sum & multiple) | (shifted_carry & multiple);
    wire [22:0] next_carry = {next_majority[21:0], digit_positive};

    // ON-THE-FLY CONVERSION
    wire [1:0] digit_bits = {digit_two, digit_one};
    wire [1:0] digit_low = digit_negative ? (2'd0 - digit_bits) : digit_bits;
    wire [6:0] next_plain = digit_negative ? {quotient_minus[4:0], digit_low} : {quotient_plain[4:0], digit_low};
    wire [6:0] next_minus = digit_positive ? {quotient_plain[4:0], digit_low - 2'd1} : {quotient_minus[4:0], digit_low - 2'd1};

    // FINAL SIGN
    wire [22:0] remainder_final = remainder_sum + remainder_carry;

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            stage <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= (stage == 3'd5);
            if (start & ready)
                stage <= 3'd1;
            else if (stage != 3'd0)
                stage <= (stage == 3'd5) ? 3'd0 : stage + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (start & ready) begin
            divisor_normal <= divisor_shifted;
            divisor_three_half <= triple_shifted[18:12];
            remainder_sum <= {6'd0, dividend_shifted};
            remainder_carry <= 23'd0;
            quotient_plain <= 7'h00;
            quotient_minus <= 7'h7f;
        end else if ((stage != 3'd0) & (stage != 3'd5)) begin
            remainder_sum <= next_sum;
            remainder_carry <= next_carry;
            quotient_plain <= next_plain;
            quotient_minus <= next_minus;
        end
    end

    always @(posedge clk) begin
        if (stage == 3'd5)
            quotient <= remainder_final[22] ? quotient_minus : quotient_plain;
    end

    // CHECKS
    always @(posedge clk) begin
        if (!rst & start)
            assert (ready) else $error("srt_div: start while a division runs");
        if (!rst & start)
            assert (dividend <= divisor) else $error("srt_div: dividend above divisor");
        if (!rst & start)
            assert (divisor != 17'd0) else $error("srt_div: zero divisor");
    end

endmodule
