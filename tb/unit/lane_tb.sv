// Unit testbench of the lane against a direct integer computation.
module lane_tb;

    // CLOCK AND DUT

    logic        clk;
    logic        butterfly_mode;
    logic        accumulate_first;
    logic [31:0] in_a;
    logic [31:0] in_b;
    logic [31:0] in_w;
    wire  [31:0] cal_result;
    wire  [31:0] butterfly_out0;
    wire  [31:0] butterfly_out1;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    lane dut (
        .clk              (clk),
        .butterfly_mode   (butterfly_mode),
        .accumulate_first (accumulate_first),
        .in_a             (in_a),
        .in_b             (in_b),
        .in_w             (in_w),
        .cal_result       (cal_result),
        .butterfly_out0   (butterfly_out0),
        .butterfly_out1   (butterfly_out1)
    );

    // REFERENCE ARITHMETIC

    function automatic longint rne(input longint value, input int shift);
        longint floor_value;
        longint rest;
        longint half;
        floor_value = value >>> shift;
        rest = value - (floor_value <<< shift);
        half = 64'sd1 <<< (shift - 1);
        if (rest > half || (rest == half && floor_value[0]))
            floor_value = floor_value + 1;
        return floor_value;
    endfunction

    function automatic logic [15:0] sat16(input longint value);
        if (value > 32767)
            return 16'h7fff;
        if (value < -32768)
            return 16'h8000;
        return value[15:0];
    endfunction

    function automatic longint part(input logic [31:0] word, input int index);
        return longint'($signed(word[16*index +: 16]));
    endfunction

    function automatic longint product_re(input logic [31:0] b, input logic [31:0] w);
        return part(b, 0) * part(w, 0) - part(b, 1) * part(w, 1);
    endfunction

    function automatic longint product_im(input logic [31:0] b, input logic [31:0] w);
        return part(b, 0) * part(w, 1) + part(b, 1) * part(w, 0);
    endfunction

    // OPERATION QUEUE

    // Operation n is driven in cycle n, its a in cycle n + 1, and its result
    // is checked after the edge that ends cycle n + 2.
    localparam int MAX_OPERATIONS = 1000000;

    logic [31:0] op_a     [MAX_OPERATIONS];
    logic [31:0] op_b     [MAX_OPERATIONS];
    logic [31:0] op_w     [MAX_OPERATIONS];
    logic        op_mode  [MAX_OPERATIONS];
    logic        op_first [MAX_OPERATIONS];
    int          operations = 0;

    function automatic logic [15:0] corner(input int index);
        case (index)
            0:       return 16'h8000;
            1:       return 16'h8001;
            2:       return 16'hffff;
            3:       return 16'h0000;
            4:       return 16'h0001;
            5:       return 16'h7fff;
            6:       return 16'h4000;
            default: return 16'hc000;
        endcase
    endfunction

    function automatic logic [31:0] random_part_pair(input int style);
        logic [15:0] re;
        logic [15:0] im;
        re = 16'($urandom);
        im = 16'($urandom);
        if (style == 1) begin
            re = corner($urandom_range(0, 7));
            im = corner($urandom_range(0, 7));
        end else if (style == 2) begin
            re = $signed(re) >>> $urandom_range(0, 15);
            im = $signed(im) >>> $urandom_range(0, 15);
        end
        return {im, re};
    endfunction

    task automatic add(input logic [31:0] a, input logic [31:0] b, input logic [31:0] w, input logic mode, input logic first);
        if (operations >= MAX_OPERATIONS)
            $fatal(1, "lane_tb: operation list full");
        op_a[operations] = a;
        op_b[operations] = b;
        op_w[operations] = w;
        op_mode[operations] = mode;
        op_first[operations] = first;
        operations = operations + 1;
    endtask

    // TEST LIST

    task automatic build_tests();
        int          i;
        int          k;
        int          code;
        logic [31:0] tap;
        logic [31:0] sample;

        // corner values of b_re, b_im, w_re, w_im and a_re in every combination
        for (code = 0; code < 32768; code = code + 1) begin
            add({16'($urandom), corner((code >> 12) & 7)},
                {corner((code >> 3) & 7), corner(code & 7)},
                {corner((code >> 9) & 7), corner((code >> 6) & 7)},
                1'b1, 1'b0);
        end

        // random butterflies, full range, corners and small values
        for (i = 0; i < 100000; i = i + 1)
            add(random_part_pair(i % 3), random_part_pair((i / 3) % 3), random_part_pair((i / 9) % 3), 1'b1, 1'b0);

        // unit twiddle: a 2^14 + b 2^14 is a tie whenever a + b is odd
        for (i = 0; i < 20000; i = i + 1)
            add(random_part_pair(i % 3), random_part_pair(0), (i % 2 == 1) ? 32'h0000_4000 : 32'hc000_0000, 1'b1, 1'b0);

        // tiny twiddle: products next to zero of both signs and exact ties
        for (i = 0; i < 20000; i = i + 1)
            add(random_part_pair(i % 3), {16'($urandom_range(0, 3) * 16384 - 32768 + $urandom_range(0, 2)), 16'($urandom_range(0, 3) * 16384 - 32768 + $urandom_range(0, 2))},
                {16'($urandom_range(0, 2) - 1), 16'($urandom_range(0, 2) - 1)}, 1'b1, 1'b0);

        // random eight-tap sums
        for (i = 0; i < 20000; i = i + 1)
            for (k = 0; k < 8; k = k + 1)
                add(32'($urandom), random_part_pair((i + k) % 3), random_part_pair(i % 3), 1'b0, k == 0);

        // largest sums of both signs, saturating
        for (i = 0; i < 200; i = i + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                tap = (i % 2 == 1) ? 32'h8000_8000 : 32'h7fff_8000;
                sample = (i % 4 < 2) ? 32'h8000_8000 : 32'h8000_7fff;
                add(32'd0, sample, tap, 1'b0, k == 0);
            end
        end

        // eight-tap sums that end exactly on a rounding tie
        for (i = 0; i < 20000; i = i + 1) begin
            for (k = 0; k < 7; k = k + 1)
                add(32'd0, random_part_pair(2), {16'($urandom_range(0, 4) * 16384 - 32768), 16'($urandom_range(0, 4) * 16384 - 32768)}, 1'b0, k == 0);
            add(32'd0, {16'($urandom_range(0, 1) == 1 ? 16'h2000 : 16'he000), 16'($urandom_range(0, 1) == 1 ? 16'h2000 : 16'he000)},
                (i % 2 == 1) ? 32'h0000_0001 : 32'h0001_0000, 1'b0, 1'b0);
        end

        // modes changing every cycle, sums interleaved with butterflies
        for (i = 0; i < 20000; i = i + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                add(random_part_pair(0), random_part_pair(k % 3), random_part_pair(0), 1'b0, k == 0);
                if ($urandom_range(0, 1) == 1)
                    add(random_part_pair(0), random_part_pair(1), random_part_pair(2), 1'b1, 1'b0);
            end
        end
    endtask

    // RUN AND CHECK

    longint accumulator_re;
    longint accumulator_im;
    int     errors = 0;
    int     checked_butterflies = 0;
    int     checked_sums = 0;
    int     ties = 0;
    int     saturations = 0;

    task automatic check(input int n);
        longint      p_re;
        longint      p_im;
        longint      shifted_re;
        longint      shifted_im;
        logic [31:0] expected0;
        logic [31:0] expected1;
        logic [31:0] expected_cal;
        p_re = product_re(op_b[n], op_w[n]);
        p_im = product_im(op_b[n], op_w[n]);
        if (op_mode[n]) begin
            shifted_re = part(op_a[n], 0) * 16384;
            shifted_im = part(op_a[n], 1) * 16384;
            expected0 = {sat16(rne(shifted_im + p_im, 15)), sat16(rne(shifted_re + p_re, 15))};
            expected1 = {sat16(rne(shifted_im - p_im, 15)), sat16(rne(shifted_re - p_re, 15))};
            if (((shifted_re + p_re) & 32767) == 16384)
                ties = ties + 1;
            if (rne(shifted_re + p_re, 15) > 32767 || rne(shifted_re - p_re, 15) < -32768)
                saturations = saturations + 1;
            checked_butterflies = checked_butterflies + 1;
            if (butterfly_out0 !== expected0 || butterfly_out1 !== expected1) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("MISMATCH butterfly %0d: a %h b %h w %h got %h %h expected %h %h",
                             n, op_a[n], op_b[n], op_w[n], butterfly_out0, butterfly_out1, expected0, expected1);
            end
        end else begin
            if (op_first[n]) begin
                accumulator_re = 0;
                accumulator_im = 0;
            end
            accumulator_re = accumulator_re + p_re;
            accumulator_im = accumulator_im + p_im;
            if ((accumulator_re & 16383) == 8192)
                ties = ties + 1;
            if (rne(accumulator_re, 14) > 32767 || rne(accumulator_re, 14) < -32768)
                saturations = saturations + 1;
            expected_cal = {sat16(rne(accumulator_im, 14)), sat16(rne(accumulator_re, 14))};
            checked_sums = checked_sums + 1;
            if (cal_result !== expected_cal) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("MISMATCH sum %0d: b %h w %h got %h expected %h (acc %0d %0d)",
                             n, op_b[n], op_w[n], cal_result, expected_cal, accumulator_re, accumulator_im);
            end
        end
    endtask

    initial begin
        int n;
        build_tests();
        $display("lane_tb: %0d operations", operations);
        butterfly_mode = 1'b0;
        accumulate_first = 1'b1;
        in_a = 32'd0;
        in_b = 32'd0;
        in_w = 32'd0;
        for (n = 0; n < operations + 3; n = n + 1) begin
            @(negedge clk);
            if (n >= 3)
                check(n - 3);
            if (n < operations) begin
                in_b = op_b[n];
                in_w = op_w[n];
                butterfly_mode = op_mode[n];
                accumulate_first = op_first[n];
            end
            if (n >= 1 && n - 1 < operations)
                in_a = op_a[n - 1];
        end
        $display("lane_tb: %0d butterflies, %0d sums, %0d ties, %0d saturations, %0d errors", checked_butterflies, checked_sums, ties, saturations, errors);
        if (errors == 0)
            $display("lane_tb: PASS");
        else
            $error("lane_tb: FAIL");
        $finish;
    end

endmodule
