// Unit testbench of bf_core: every phase image against a vector folder.
module bf_core_tb;

    parameter LANES = 4;

    localparam int MAX_DETECTIONS = 16;
    localparam int TIMEOUT = 4000;

    // CLOCK AND RESET

    logic clk;
    logic rst;
    logic start;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // DUT AND MEMORIES

    wire         cal_done;
    wire         done;
    wire         busy;
    wire         chbuf_ce;
    wire [7:0]   chbuf_addr;
    wire [63:0]  chbuf_rdata;
    wire [3:0]   tap_ce;
    wire [31:0]  tap_addr;
    wire [255:0] tap_rdata;
    wire         s0_ce;
    wire         s0_we;
    wire [7:0]   s0_addr;
    wire [127:0] s0_wdata;
    wire [127:0] s0_rdata;
    wire         s1_ce;
    wire         s1_we;
    wire [7:0]   s1_addr;
    wire [127:0] s1_wdata;
    wire [127:0] s1_rdata;

    bf_core #(
        .LANES (LANES)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .start       (start),
        .cal_done    (cal_done),
        .done        (done),
        .busy        (busy),
        .chbuf_ce    (chbuf_ce),
        .chbuf_addr  (chbuf_addr),
        .chbuf_rdata (chbuf_rdata),
        .tap_ce      (tap_ce),
        .tap_addr    (tap_addr),
        .tap_rdata   (tap_rdata),
        .s0_ce       (s0_ce),
        .s0_we       (s0_we),
        .s0_addr     (s0_addr),
        .s0_wdata    (s0_wdata),
        .s0_rdata    (s0_rdata),
        .s1_ce       (s1_ce),
        .s1_we       (s1_we),
        .s1_addr     (s1_addr),
        .s1_wdata    (s1_wdata),
        .s1_rdata    (s1_rdata)
    );

    sram_256x64 u_chbuf (
        .clk   (clk),
        .ce    (chbuf_ce),
        .we    (1'b0),
        .addr  (chbuf_addr),
        .wdata (64'd0),
        .rdata (chbuf_rdata)
    );

    sram_256x64 u_tapmem0 (.clk(clk), .ce(tap_ce[0]), .we(1'b0), .addr(tap_addr[7:0]),   .wdata(64'd0), .rdata(tap_rdata[63:0]));
    sram_256x64 u_tapmem1 (.clk(clk), .ce(tap_ce[1]), .we(1'b0), .addr(tap_addr[15:8]),  .wdata(64'd0), .rdata(tap_rdata[127:64]));
    sram_256x64 u_tapmem2 (.clk(clk), .ce(tap_ce[2]), .we(1'b0), .addr(tap_addr[23:16]), .wdata(64'd0), .rdata(tap_rdata[191:128]));
    sram_256x64 u_tapmem3 (.clk(clk), .ce(tap_ce[3]), .we(1'b0), .addr(tap_addr[31:24]), .wdata(64'd0), .rdata(tap_rdata[255:192]));

    sram_256x128 u_spec0 (
        .clk   (clk),
        .ce    (s0_ce),
        .we    (s0_we),
        .addr  (s0_addr),
        .wdata (s0_wdata),
        .rdata (s0_rdata)
    );

    sram_256x128 u_spec1 (
        .clk   (clk),
        .ce    (s1_ce),
        .we    (s1_we),
        .addr  (s1_addr),
        .wdata (s1_wdata),
        .rdata (s1_rdata)
    );

    // VECTORS

    logic [31:0]  config_words [3];
    logic [31:0]  taps         [1536];
    logic [31:0]  grid         [128];
    logic [147:0] beats        [MAX_DETECTIONS * 48];
    logic [127:0] image_cal    [MAX_DETECTIONS * 48];
    logic [127:0] image_interp [MAX_DETECTIONS * 64];
    logic [127:0] image_az1    [MAX_DETECTIONS * 64];
    logic [127:0] image_az2    [MAX_DETECTIONS * 64];
    logic [127:0] image_az3    [MAX_DETECTIONS * 64];
    logic [127:0] image_el1    [MAX_DETECTIONS * 256];
    logic [127:0] image_el2    [MAX_DETECTIONS * 256];
    string        folder;

    task automatic load_vectors();
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "bf_core_tb: no +case=DIR");
        $readmemh({folder, "/config.hex"}, config_words);
        $readmemh({folder, "/taps.hex"}, taps);
        $readmemh({folder, "/grid.hex"}, grid);
        $readmemh({folder, "/det.hex"}, beats);
        $readmemh({folder, "/img_cal.hex"}, image_cal);
        $readmemh({folder, "/img_interp.hex"}, image_interp);
        $readmemh({folder, "/img_az1.hex"}, image_az1);
        $readmemh({folder, "/img_az2.hex"}, image_az2);
        $readmemh({folder, "/img_az3.hex"}, image_az3);
        $readmemh({folder, "/img_el1.hex"}, image_el1);
        $readmemh({folder, "/img_el2.hex"}, image_el2);
        if (config_words[1] == 0 || config_words[1] > MAX_DETECTIONS)
            $fatal(1, "bf_core_tb: %0d detections in %s", config_words[1], folder);
    endtask

    // Taps of lane p sit in its own memory; with five lanes lane 4 uses words 208 and up.
    task automatic load_memories();
        int c;
        int k;
        int g;
        int p;
        int bank;
        int word;
        int n;
        for (c = 0; c < 192; c = c + 1) begin
            g = c / LANES;
            p = c % LANES;
            for (k = 0; k < 8; k = k + 1) begin
                if (p < 4) begin
                    bank = p;
                    word = 4 * g + k / 2;
                end else begin
                    bank = g % 4;
                    word = 208 + 4 * (g / 4) + k / 2;
                end
                write_tap(bank, word, k % 2, taps[8 * c + k]);
            end
        end
        for (n = 0; n < 128; n = n + 1)
            write_tap(n % 4, 192 + (n / 4) / 2, (n / 4) % 2, grid[n]);
    endtask

    task automatic write_tap(input int bank, input int word, input int half, input logic [31:0] value);
        case (bank)
            0: u_tapmem0.u_macro.mem[word][32 * half +: 32] = value;
            1: u_tapmem1.u_macro.mem[word][32 * half +: 32] = value;
            2: u_tapmem2.u_macro.mem[word][32 * half +: 32] = value;
            default: u_tapmem3.u_macro.mem[word][32 * half +: 32] = value;
        endcase
    endtask

    task automatic load_detection(input int d);
        int b;
        for (b = 0; b < 48; b = b + 1) begin
            u_chbuf.u_macro.mem[2 * b] = beats[48 * d + b][63:0];
            u_chbuf.u_macro.mem[2 * b + 1] = beats[48 * d + b][127:64];
        end
    endtask

    // IMAGE CHECKS

    int errors = 0;
    int phase_errors [8];

    // A wrong image is reported and then replaced by the expected one, so
    // that every later phase is still checked on its own.
    task automatic compare_s0(input int phase, input string name, input int words, input int d);
        int w;
        logic [127:0] expected;
        for (w = 0; w < words; w = w + 1) begin
            case (phase)
                1:       expected = image_interp[64 * d + w];
                3:       expected = image_az2[64 * d + w];
                default: expected = image_el1[256 * d + w];
            endcase
            if (u_spec0.u_macro.mem[w] !== expected) begin
                phase_errors[phase] = phase_errors[phase] + 1;
                if (phase_errors[phase] <= 5)
                    $display("MISMATCH %s detection %0d S0 word %0d: got %h expected %h", name, d, w, u_spec0.u_macro.mem[w], expected);
                u_spec0.u_macro.mem[w] = expected;
            end
        end
    endtask

    task automatic compare_s1(input int phase, input string name, input int words, input int d);
        int w;
        logic [127:0] expected;
        for (w = 0; w < words; w = w + 1) begin
            case (phase)
                0:       expected = image_cal[48 * d + w];
                2:       expected = image_az1[64 * d + w];
                4:       expected = image_az3[64 * d + w];
                default: expected = image_el2[256 * d + w];
            endcase
            if (u_spec1.u_macro.mem[w] !== expected) begin
                phase_errors[phase] = phase_errors[phase] + 1;
                if (phase_errors[phase] <= 5)
                    $display("MISMATCH %s detection %0d S1 word %0d: got %h expected %h", name, d, w, u_spec1.u_macro.mem[w], expected);
                u_spec1.u_macro.mem[w] = expected;
            end
        end
    endtask

    // RUN

    string phase_names [8] = '{"calibrate", "interpolate", "azimuth 1", "azimuth 2", "azimuth 3", "elevation 1", "elevation 2", "total"};
    int    cycles [8];

    task automatic run_detection(input int d);
        int cycle;
        int mark;
        int pass_seen;
        load_detection(d);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycle = 1;
        mark = 0;
        pass_seen = 0;
        while (!done) begin
            if (dut.calibrate_done) begin
                cycles[0] = cycle - mark;
                mark = cycle;
                compare_s1(0, "calibrate", 48, d);
            end
            if (dut.interpolate_done) begin
                cycles[1] = cycle - mark;
                mark = cycle;
                compare_s0(1, "interpolate", 64, d);
            end
            if (dut.transforming && dut.u_fft_seq.step == 0 && dut.u_fft_seq.pass != 0) begin
                pass_seen = int'(dut.u_fft_seq.pass);
                cycles[pass_seen + 1] = cycle - mark;
                mark = cycle;
                case (pass_seen)
                    1:       compare_s1(2, "azimuth 1", 64, d);
                    2:       compare_s0(3, "azimuth 2", 64, d);
                    3:       compare_s1(4, "azimuth 3", 64, d);
                    default: compare_s0(5, "elevation 1", 256, d);
                endcase
            end
            if (cycle > TIMEOUT)
                $fatal(1, "bf_core_tb: detection %0d hangs", d);
            @(negedge clk);
            cycle = cycle + 1;
        end
        cycles[6] = cycle - mark;
        cycles[7] = cycle;
        compare_s1(6, "elevation 2", 256, d);
        @(negedge clk);
        if (busy)
            $fatal(1, "bf_core_tb: busy after done");
    endtask

    initial begin
        int d;
        int k;
        start = 1'b0;
        rst = 1'b1;
        for (k = 0; k < 8; k = k + 1)
            phase_errors[k] = 0;
        load_vectors();
        load_memories();
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        for (d = 0; d < config_words[1]; d = d + 1) begin
            run_detection(d);
            repeat (3) @(negedge clk);
        end
        for (k = 0; k < 7; k = k + 1) begin
            $display("bf_core_tb: %s, %0d cycles, %0d wrong words", phase_names[k], cycles[k], phase_errors[k]);
            errors = errors + phase_errors[k];
        end
        $display("bf_core_tb: %s, %0d cycles", phase_names[7], cycles[7]);
        if (errors == 0)
            $display("bf_core_tb: PASS %s, %0d detections, LANES = %0d", folder, config_words[1], LANES);
        else
            $fatal(1, "bf_core_tb: FAIL %s, %0d wrong words", folder, errors);
        $finish;
    end

endmodule
