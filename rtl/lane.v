// Complex multiply lane shared by the calibration sums and the FFT butterflies.
module lane (
    input  wire        clk,
    input  wire        butterfly_mode,
    input  wire        accumulate_first,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_w,
    output wire [31:0] cal_result,
    output wire        cal_saturated,     // either part of cal_result clamped
    output wire [31:0] butterfly_out0,
    output wire [31:0] butterfly_out1
);

    // Sign constant of the sixteen Booth rows, the two last negation bits
    // (none, one or both set) and the -1 that the pair carries, modulo 2^40.
    localparam [39:0] CORRECTION_NONE = 40'hff5555ffff;
    localparam [39:0] CORRECTION_ONE  = 40'hff55563fff;
    localparam [39:0] CORRECTION_BOTH = 40'hff55567fff;

    // 3:2 COMPRESSOR AND REDUCTION TREE

    function [79:0] compress;
        input [39:0] x;
        input [39:0] y;
        input [39:0] z;
        reg   [39:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            compress = {majority[38:0], 1'b0, x ^ y ^ z};
        end
    endfunction

    // Seventeen rows to one carry-save pair {carry, sum} in six levels.
    function [79:0] reduce;
        input [17*40-1:0] rows;
        reg   [12*40-1:0] level1;
        reg   [8*40-1:0]  level2;
        reg   [6*40-1:0]  level3;
        reg   [4*40-1:0]  level4;
        reg   [3*40-1:0]  level5;
        integer           k;
        begin
            for (k = 0; k < 5; k = k + 1)
                level1[80*k +: 80] = compress(rows[120*k +: 40], rows[120*k+40 +: 40], rows[120*k+80 +: 40]);
            level1[400 +: 80] = rows[600 +: 80];

            for (k = 0; k < 4; k = k + 1)
                level2[80*k +: 80] = compress(level1[120*k +: 40], level1[120*k+40 +: 40], level1[120*k+80 +: 40]);

            for (k = 0; k < 2; k = k + 1)
                level3[80*k +: 80] = compress(level2[120*k +: 40], level2[120*k+40 +: 40], level2[120*k+80 +: 40]);
            level3[160 +: 80] = level2[240 +: 80];

            for (k = 0; k < 2; k = k + 1)
                level4[80*k +: 80] = compress(level3[120*k +: 40], level3[120*k+40 +: 40], level3[120*k+80 +: 40]);

            level5[0 +: 80] = compress(level4[0 +: 40], level4[40 +: 40], level4[80 +: 40]);
            level5[80 +: 40] = level4[120 +: 40];

            reduce = compress(level5[0 +: 40], level5[40 +: 40], level5[80 +: 40]);
        end
    endfunction

    // BOOTH ROWS

    // Eight radix-4 rows of b times the digits of w, each placed at its weight
    // with the previous row's negation bit below it. The sign bit is inverted
    // so that one constant replaces the sign extension of every row.
    function [8*40-1:0] booth_rows;
        input [15:0] b;
        input [15:0] w;
        input        negate;
        reg   [16:0] w_extended;
        reg   [16:0] magnitude;
        reg   [16:0] row;
        reg          one;
        reg          two;
        reg          negative;
        reg          negative_previous;
        reg   [39:0] placed;
        integer      i;
        begin
            w_extended = {w, 1'b0};
            negative_previous = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                one = w_extended[2*i+1] ^ w_extended[2*i];
                two = (w_extended[2*i+2] & ~w_extended[2*i+1] & ~w_extended[2*i]) | (~w_extended[2*i+2] & w_extended[2*i+1] & w_extended[2*i]);
                negative = w_extended[2*i+2] ^ negate;
                magnitude = ({17{one}} & {b[15], b}) | ({17{two}} & {b, 1'b0});
                row = magnitude ^ {17{negative}};
                placed = {23'd0, ~row[16], row[15:0]} << (2 * i);
                if (i > 0)
                    placed[2*i-2] = negative_previous;
                booth_rows[40*i +: 40] = placed;
                negative_previous = negative;
            end
        end
    endfunction

    // PIPELINE REGISTERS

    reg [31:0] operand_a;
    reg [31:0] operand_b;
    reg [31:0] operand_w;
    reg        butterfly_product;        // mode of the product stage
    reg        first_product;
    reg        butterfly_result;         // mode of the result stage
    reg        first_result;

    reg [39:0] product_sum_re;
    reg [39:0] product_carry_re;
    reg [39:0] product_sum_im;
    reg [39:0] product_carry_im;

    reg [39:0] accumulator_re;
    reg [39:0] accumulator_im;
    reg [31:0] butterfly_0;
    reg [31:0] butterfly_1;

    // STAGE 1: BOOTH ROWS AND REDUCTION

    wire [15:0] b_re = operand_b[15:0];
    wire [15:0] b_im = operand_b[31:16];
    wire [15:0] w_re = operand_w[15:0];
    wire [15:0] w_im = operand_w[31:16];

    wire [8*40-1:0] rows_re_re = booth_rows(b_re, w_re, 1'b0);
    wire [8*40-1:0] rows_im_im = booth_rows(b_im, w_im, 1'b1);
    wire [8*40-1:0] rows_re_im = booth_rows(b_re, w_im, 1'b0);
    wire [8*40-1:0] rows_im_re = booth_rows(b_im, w_re, 1'b0);

    // negation bits of the last rows, which have no row above to sit in
    wire negative_re_re = w_re[15];
    wire negative_im_im = ~w_im[15];
    wire negative_re_im = w_im[15];
    wire negative_im_re = w_re[15];

    wire [39:0] correction_re = (negative_re_re & negative_im_im) ? CORRECTION_BOTH : (negative_re_re | negative_im_im) ? CORRECTION_ONE : CORRECTION_NONE;
    wire [39:0] correction_im = (negative_re_im & negative_im_re) ? CORRECTION_BOTH : (negative_re_im | negative_im_re) ? CORRECTION_ONE : CORRECTION_NONE;

    // real part b_re w_re - b_im w_im, imaginary part b_re w_im + b_im w_re
    wire [79:0] pair_re = reduce({correction_re, rows_im_im, rows_re_re});
    wire [79:0] pair_im = reduce({correction_im, rows_im_re, rows_re_im});

    always @(posedge clk) begin
        operand_a <= in_a;
        operand_b <= in_b;
        operand_w <= in_w;
        butterfly_product <= butterfly_mode;
        first_product <= accumulate_first;
    end

    // product pairs, holding b w - 1
    always @(posedge clk) begin
        product_sum_re <= pair_re[39:0];
        product_carry_re <= pair_re[79:40];
        product_sum_im <= pair_im[39:0];
        product_carry_im <= pair_im[79:40];
        butterfly_result <= butterfly_product;
        first_result <= first_product;
    end

    // STAGE 2: ACCUMULATE OR BUTTERFLY

    // The pair holds b w - 1 and the inverted pair -(b w) - 1. Each butterfly
    // adder adds 2 through its two spare carry bits, so both outputs take the
    // same a 2^14 + 2^14 - 1 and the rounding half costs no extra input.
    wire [39:0] shifted_a_re = {{10{operand_a[15]}}, operand_a[15:0], 14'h3fff};
    wire [39:0] shifted_a_im = {{10{operand_a[31]}}, operand_a[31:16], 14'h3fff};

    wire [39:0] base_re = butterfly_result ? shifted_a_re : (first_result ? 40'd0 : accumulator_re);
    wire [39:0] base_im = butterfly_result ? shifted_a_im : (first_result ? 40'd0 : accumulator_im);

    // sum adders: accumulator + b w, or a 2^14 + b w + 2^14
    wire [79:0] sum_pair_re = compress(base_re, product_sum_re, product_carry_re);
    wire [79:0] sum_pair_im = compress(base_im, product_sum_im, product_carry_im);
    wire [40:0] sum_re = {sum_pair_re[39:0], butterfly_result} + {sum_pair_re[79:41], 2'b11};
    wire [40:0] sum_im = {sum_pair_im[39:0], butterfly_result} + {sum_pair_im[79:41], 2'b11};

    // difference adders: a 2^14 - b w + 2^14, of which 34 bits are enough
    wire [79:0] difference_pair_re = compress(shifted_a_re, ~product_sum_re, ~product_carry_re);
    wire [79:0] difference_pair_im = compress(shifted_a_im, ~product_sum_im, ~product_carry_im);
    wire [34:0] difference_re = {difference_pair_re[33:0], 1'b1} + {difference_pair_re[73:41], 2'b11};
    wire [34:0] difference_im = {difference_pair_im[33:0], 1'b1} + {difference_pair_im[73:41], 2'b11};

    // Drop the rounding half and saturate. An exact tie shows as fifteen zero
    // bits after the half was added, and then the result LSB is cleared.
    function [15:0] round_butterfly;
        input [33:0] value;
        reg          overflow;
        reg          tie;
        begin
            overflow = (value[33] ^ value[32]) | (value[33] ^ value[31]) | (value[33] ^ value[30]);
            tie = ~|value[14:0];
            if (overflow)
                round_butterfly = value[33] ? 16'h8000 : 16'h7fff;
            else
                round_butterfly = {value[30:16], value[15] & ~tie};
        end
    endfunction

    always @(posedge clk) begin
        if (butterfly_result) begin
            butterfly_0 <= {round_butterfly(sum_im[34:1]), round_butterfly(sum_re[34:1])};
            butterfly_1 <= {round_butterfly(difference_im[34:1]), round_butterfly(difference_re[34:1])};
        end else begin
            accumulator_re <= sum_re[40:1];
            accumulator_im <= sum_im[40:1];
        end
    end

    // CALIBRATION RESULT

    function [15:0] round_accumulator;
        input [39:0] value;
        reg          up;
        reg   [25:0] rounded;
        begin
            up = value[13] & ((|value[12:0]) | value[14]);
            rounded = value[39:14] + {25'd0, up};
            if (rounded[25:15] != {11{rounded[25]}})
                round_accumulator = rounded[25] ? 16'h8000 : 16'h7fff;
            else
                round_accumulator = rounded[15:0];
        end
    endfunction

    function clamped;
        input [39:0] value;
        reg          up;
        reg   [25:0] rounded;
        begin
            up = value[13] & ((|value[12:0]) | value[14]);
            rounded = value[39:14] + {25'd0, up};
            clamped = rounded[25:15] != {11{rounded[25]}};
        end
    endfunction

    assign cal_result = {round_accumulator(accumulator_im), round_accumulator(accumulator_re)};
    assign cal_saturated = clamped(accumulator_re) | clamped(accumulator_im);
    assign butterfly_out0 = butterfly_0;
    assign butterfly_out1 = butterfly_1;

endmodule
