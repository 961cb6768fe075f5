// Unit testbench of interp: S1 preloaded with the calibration image, S0 compared with the interpolation image.
`timescale 1ns/1ps
module interp_tb;

    localparam int LIMIT_CYCLES = 256 + 8;

    // CLOCK AND DUT
    logic clk;
    logic rst;
    logic start;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    wire         done;
    wire         s1_ce;
    wire [7:0]   s1_addr;
    wire [127:0] s1_rdata;
    wire [3:0]   tap_ce;
    wire [31:0]  tap_addr;
    wire [255:0] tap_rdata;
    wire         s0_ce;
    wire         s0_we;
    wire [7:0]   s0_addr;
    wire [127:0] s0_wdata;
    wire [127:0] s0_rdata;

    interp u_interp (
        .clk       (clk),
        .rst       (rst),
        .start     (start),
        .done      (done),
        .s1_ce     (s1_ce),
        .s1_addr   (s1_addr),
        .s1_rdata  (s1_rdata),
        .tap_ce    (tap_ce),
        .tap_addr  (tap_addr),
        .tap_rdata (tap_rdata),
        .s0_ce     (s0_ce),
        .s0_we     (s0_we),
        .s0_addr   (s0_addr),
        .s0_wdata  (s0_wdata)
    );

    // MEMORIES
    sram_256x64 u_tapmem0 (.clk(clk), .ce(tap_ce[0]), .we(1'b0), .addr(tap_addr[7:0]), .wdata(64'd0), .rdata(tap_rdata[63:0]));
    sram_256x64 u_tapmem1 (.clk(clk), .ce(tap_ce[1]), .we(1'b0), .addr(tap_addr[15:8]), .wdata(64'd0), .rdata(tap_rdata[127:64]));
    sram_256x64 u_tapmem2 (.clk(clk), .ce(tap_ce[2]), .we(1'b0), .addr(tap_addr[23:16]), .wdata(64'd0), .rdata(tap_rdata[191:128]));
    sram_256x64 u_tapmem3 (.clk(clk), .ce(tap_ce[3]), .we(1'b0), .addr(tap_addr[31:24]), .wdata(64'd0), .rdata(tap_rdata[255:192]));

    sram_256x128 u_s1 (
        .clk   (clk),
        .ce    (s1_ce),
        .we    (1'b0),
        .addr  (s1_addr),
        .wdata (128'd0),
        .rdata (s1_rdata)
    );

    sram_256x128 u_s0 (
        .clk   (clk),
        .ce    (s0_ce),
        .we    (s0_we),
        .addr  (s0_addr),
        .wdata (s0_wdata),
        .rdata (s0_rdata)
    );

    // CASE FILES
    string        folder;
    logic [31:0]  config_words [0:2];
    logic [31:0]  grid [0:127];
    logic [127:0] calibrated [0:48*64-1];
    logic [127:0] image [0:64*64-1];
    int           detections;
    int           errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR: %s", message);
    endtask

    // A vector file must exist and hold at least the given number of data lines.
    task automatic need_file(input string name, input int lines);
        int    handle;
        int    count;
        string text;
        handle = $fopen({folder, name}, "r");
        if (handle == 0)
            $fatal(1, "interp_tb: missing %s%s", folder, name);
        count = 0;
        while ($fgets(text, handle) != 0) begin
            if (text.len() > 1 && text.substr(0, 1) != "//")
                count = count + 1;
        end
        $fclose(handle);
        if (count < lines)
            $fatal(1, "interp_tb: %s%s has %0d lines, expected %0d", folder, name, count, lines);
    endtask

    function automatic logic [63:0] poison(input int memory, input int word);
        return {32'hdead0000 | 32'(memory << 8) | 32'(word), 32'hbeef0000 | 32'(word)};
    endfunction

    // Grid entry n = 4 a + e goes to tap memory e, word 192 + a / 2, upper half for odd a.
    task automatic load_grid();
        for (int w = 0; w < 256; w = w + 1) begin
            u_tapmem0.u_macro.mem[w] = poison(0, w);
            u_tapmem1.u_macro.mem[w] = poison(1, w);
            u_tapmem2.u_macro.mem[w] = poison(2, w);
            u_tapmem3.u_macro.mem[w] = poison(3, w);
        end
        for (int a = 0; a < 32; a = a + 1) begin
            u_tapmem0.u_macro.mem[192 + a/2][32*(a%2) +: 32] = grid[4*a];
            u_tapmem1.u_macro.mem[192 + a/2][32*(a%2) +: 32] = grid[4*a + 1];
            u_tapmem2.u_macro.mem[192 + a/2][32*(a%2) +: 32] = grid[4*a + 2];
            u_tapmem3.u_macro.mem[192 + a/2][32*(a%2) +: 32] = grid[4*a + 3];
        end
    endtask

    // MONITOR
    int s1_reads;
    int tap_reads;

    always @(posedge clk) begin
        if (s1_ce)
            s1_reads <= s1_reads + 1;
        if (|tap_ce)
            tap_reads <= tap_reads + 1;
    end

    // RUN
    int cycles;
    int channels_high;
    int means;

    initial begin
        rst = 1'b1;
        start = 1'b0;
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "interp_tb: no +case=DIR");
        folder = {folder, "/"};
        need_file("config.hex", 3);
        $readmemh({folder, "config.hex"}, config_words);
        detections = config_words[1];
        if (detections < 1 || detections > 64)
            $fatal(1, "interp_tb: bad detection count %0d", detections);
        need_file("grid.hex", 128);
        need_file("img_cal.hex", 48 * detections);
        need_file("img_interp.hex", 64 * detections);
        $readmemh({folder, "grid.hex"}, grid);
        $readmemh({folder, "img_cal.hex"}, calibrated, 0, 48 * detections - 1);
        $readmemh({folder, "img_interp.hex"}, image, 0, 64 * detections - 1);
        load_grid();

        channels_high = 0;
        means = 0;
        for (int n = 0; n < 128; n = n + 1) begin
            if (grid[n][17:16] == 2'd2)
                means = means + 1;
            if ((grid[n][17:16] == 2'd1 || grid[n][17:16] == 2'd2) && grid[n][7:0] >= 192)
                channels_high = channels_high + 1;
            if (grid[n][17:16] == 2'd2 && grid[n][15:8] >= 192)
                channels_high = channels_high + 1;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        for (int d = 0; d < detections; d = d + 1) begin
            // Words above the calibrated channels hold the last detection's spectrum in the core.
            for (int w = 0; w < 256; w = w + 1) begin
                u_s0.u_macro.mem[w] = {4{32'hbad00000 | 32'(w)}};
                if (w < 48)
                    u_s1.u_macro.mem[w] = calibrated[48*d + w];
                else
                    u_s1.u_macro.mem[w] = {poison(5, w), poison(6, w)};
            end
            s1_reads = 0;
            tap_reads = 0;

            // Cycle n follows the n-th edge after the one that takes start. Stimulus and samples sit on falling edges.
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 0;
            while (!done && cycles < LIMIT_CYCLES + 50) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (!done)
                fail($sformatf("detection %0d: no done after %0d cycles", d, cycles));
            if (cycles > LIMIT_CYCLES)
                fail($sformatf("detection %0d: %0d cycles, budget %0d", d, cycles, LIMIT_CYCLES));
            @(negedge clk);
            if (s1_reads > 256)
                fail($sformatf("detection %0d: %0d S1 reads", d, s1_reads));

            for (int w = 0; w < 256; w = w + 1) begin
                logic [127:0] expected;
                expected = (w < 64) ? image[64*d + w] : {4{32'hbad00000 | 32'(w)}};
                if (u_s0.u_macro.mem[w] !== expected)
                    fail($sformatf("detection %0d: S0 word %0d is %032h, expected %032h", d, w, u_s0.u_macro.mem[w],
                         expected));
            end
            $display("interp_tb: detection %0d: done %0d cycles after start, %0d S1 reads, %0d map reads", d, cycles,
                     s1_reads, tap_reads);
            repeat (3) @(negedge clk);
        end

        if (errors != 0)
            $fatal(1, "interp_tb: FAIL %s with %0d errors", folder, errors);
        $display("interp_tb: PASS %s, %0d detections, %0d mean entries, %0d reads of channels above 191", folder,
                 detections, means, channels_high);
        $finish;
    end

endmodule
