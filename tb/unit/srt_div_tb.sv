// Unit testbench of srt_div against integer floor division.
module srt_div_tb;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         start = 1'b0;
    reg  [16:0] dividend = 17'd0;
    reg  [16:0] divisor = 17'd1;
    wire        ready;
    wire        done;
    wire [6:0]  quotient;

    srt_div dut (
        .clk      (clk),
        .rst      (rst),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .ready    (ready),
        .done     (done),
        .quotient (quotient)
    );

    always #5 clk = ~clk;

    // EXPECTED QUOTIENTS
    reg [6:0]  expected [0:15];
    reg [16:0] expected_dividend [0:15];
    reg [16:0] expected_divisor [0:15];
    integer    write_pointer = 0;
    integer    read_pointer = 0;
    integer    checked = 0;
    integer    errors = 0;
    integer    first_start = -1;
    integer    first_done = -1;
    integer    cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (done) begin
            if (first_done < 0)
                first_done = cycle;
            if (quotient !== expected[read_pointer % 16]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("MISMATCH %0d / %0d: got %0d expected %0d", expected_dividend[read_pointer % 16],
                             expected_divisor[read_pointer % 16], quotient, expected[read_pointer % 16]);
            end
            read_pointer = read_pointer + 1;
            checked = checked + 1;
        end
    end

    task divide(input [16:0] numerator, input [16:0] denominator);
        begin
            @(negedge clk);
            while (!ready) begin
                start <= 1'b0;
                @(negedge clk);
            end
            if (first_start < 0)
                first_start = cycle;
            dividend <= numerator;
            divisor <= denominator;
            start <= 1'b1;
            expected[write_pointer % 16] = (64 * numerator) / denominator;
            expected_dividend[write_pointer % 16] = numerator;
            expected_divisor[write_pointer % 16] = denominator;
            write_pointer = write_pointer + 1;
        end
    endtask

    integer d;
    integer n;
    integer k;
    integer seed;
    integer limit;

    initial begin
        seed = 7;
        limit = 2048;
        if ($value$plusargs("limit=%d", limit))
            $display("exhaustive divisor limit %0d", limit);
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        for (d = 1; d <= limit; d = d + 1)
            for (n = 0; n <= d; n = n + 1)
                divide(n, d);

        for (d = 131072 - 40; d < 131072; d = d + 1)
            for (n = 0; n <= d; n = n + 97)
                divide(n, d);

        for (k = 0; k < 17; k = k + 1) begin
            d = 1 << k;
            divide(0, d);
            divide(d, d);
            divide(d - 1, d);
            divide(d / 2, d);
            divide(d, d + 1);
        end

        for (k = 0; k < 400000; k = k + 1) begin
            d = 1 + ($unsigned($random(seed)) % 131071);
            n = $unsigned($random(seed)) % (d + 1);
            divide(n, d);
        end

        @(negedge clk);
        start <= 1'b0;
        repeat (20) @(posedge clk);
        if (checked != write_pointer)
            errors = errors + 1;
        $display("srt_div_tb: %0d divisions checked, %0d errors, first result %0d cycles after its start",
                 checked, errors, first_done - first_start);
        if (errors == 0)
            $display("PASS srt_div_tb");
        else
            $fatal(1, "FAIL srt_div_tb");
        $finish;
    end

endmodule
