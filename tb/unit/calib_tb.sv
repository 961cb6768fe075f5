// Unit testbench of calibration (tap_seq, gather and the lanes) against the S1 image of each case.
`timescale 1ns/1ps
module calib_tb;

    parameter LANES = 4;

    localparam int GROUPS = (192 + LANES - 1) / LANES;
    localparam int LIMIT_CYCLES = 8 * GROUPS + 12;

    // CLOCK AND DUT
    logic clk;
    logic rst;
    logic start;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    wire                chbuf_ce;
    wire [7:0]          chbuf_addr;
    wire [63:0]         chbuf_rdata;
    wire [3:0]          tap_ce;
    wire [31:0]         tap_addr;
    wire [255:0]        tap_rdata;
    wire                issue_valid;
    wire [2:0]          issue_tap;
    wire [5:0]          issue_group;
    wire                issue_read;
    wire                cal_done;
    wire [LANES*32-1:0] lane_b;
    wire [LANES*32-1:0] lane_w;
    wire                lane_first;
    wire [LANES*32-1:0] lane_result;
    wire                s1_ce;
    wire                s1_we;
    wire [7:0]          s1_addr;
    wire [127:0]        s1_wdata;
    wire [127:0]        s1_rdata;
    wire                done;

    tap_seq #(.LANES(LANES)) u_tap_seq (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .chbuf_ce    (chbuf_ce),
        .chbuf_addr  (chbuf_addr),
        .tap_ce      (tap_ce),
        .tap_addr    (tap_addr),
        .issue_valid (issue_valid),
        .issue_tap   (issue_tap),
        .issue_group (issue_group),
        .issue_read  (issue_read),
        .cal_done    (cal_done)
    );

    gather #(.LANES(LANES)) u_gather (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .issue_valid (issue_valid),
        .issue_tap   (issue_tap),
        .issue_group (issue_group),
        .issue_read  (issue_read),
        .chbuf_rdata (chbuf_rdata),
        .tap_rdata   (tap_rdata),
        .lane_b      (lane_b),
        .lane_w      (lane_w),
        .lane_first  (lane_first),
        .lane_result (lane_result),
        .s1_ce       (s1_ce),
        .s1_we       (s1_we),
        .s1_addr     (s1_addr),
        .s1_wdata    (s1_wdata),
        .done        (done)
    );

    genvar p;
    generate
        for (p = 0; p < LANES; p = p + 1) begin : lanes
            lane u_lane (
                .clk              (clk),
                .butterfly_mode   (1'b0),
                .accumulate_first (lane_first),
                .in_a             (32'd0),
                .in_b             (lane_b[32*p +: 32]),
                .in_w             (lane_w[32*p +: 32]),
                .cal_result       (lane_result[32*p +: 32]),
                .butterfly_out0   (),
                .butterfly_out1   ()
            );
        end
    endgenerate

    // MEMORIES
    sram_256x64 u_chbuf (
        .clk   (clk),
        .ce    (chbuf_ce),
        .we    (1'b0),
        .addr  (chbuf_addr),
        .wdata (64'd0),
        .rdata (chbuf_rdata)
    );

    sram_256x64 u_tapmem0 (.clk(clk), .ce(tap_ce[0]), .we(1'b0), .addr(tap_addr[7:0]), .wdata(64'd0), .rdata(tap_rdata[63:0]));
    sram_256x64 u_tapmem1 (.clk(clk), .ce(tap_ce[1]), .we(1'b0), .addr(tap_addr[15:8]), .wdata(64'd0), .rdata(tap_rdata[127:64]));
    sram_256x64 u_tapmem2 (.clk(clk), .ce(tap_ce[2]), .we(1'b0), .addr(tap_addr[23:16]), .wdata(64'd0), .rdata(tap_rdata[191:128]));
    sram_256x64 u_tapmem3 (.clk(clk), .ce(tap_ce[3]), .we(1'b0), .addr(tap_addr[31:24]), .wdata(64'd0), .rdata(tap_rdata[255:192]));

    sram_256x128 u_s1 (
        .clk   (clk),
        .ce    (s1_ce),
        .we    (s1_we),
        .addr  (s1_addr),
        .wdata (s1_wdata),
        .rdata (s1_rdata)
    );

    // CASE FILES
    string        folder;
    logic [31:0]  config_words [0:2];
    logic [31:0]  taps [0:1535];
    logic [147:0] det_lines [0:48*64-1];
    logic [127:0] image [0:48*64-1];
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
            $fatal(1, "calib_tb: missing %s%s", folder, name);
        count = 0;
        while ($fgets(text, handle) != 0) begin
            if (text.len() > 1 && text.substr(0, 1) != "//")
                count = count + 1;
        end
        $fclose(handle);
        if (count < lines)
            $fatal(1, "calib_tb: %s%s has %0d lines, expected %0d", folder, name, count, lines);
    endtask

    // Memory and word that hold tap k of channel c in the tap-memory layout.
    function automatic int tap_memory(input int c);
        if (c % LANES == 4)
            return (c / LANES) % 4;
        return c % LANES;
    endfunction

    function automatic int tap_word(input int c, input int k);
        if (c % LANES == 4)
            return 208 + 4 * ((c / LANES) / 4) + k / 2;
        return 4 * (c / LANES) + k / 2;
    endfunction

    function automatic logic [63:0] poison(input int memory, input int word);
        return {32'hdead0000 | 32'(memory << 8) | 32'(word), 32'hbeef0000 | 32'(word)};
    endfunction

    // Tap memories are preloaded once a case; unused words keep a poison pattern.
    task automatic load_taps();
        for (int w = 0; w < 256; w = w + 1) begin
            u_tapmem0.u_macro.mem[w] = poison(0, w);
            u_tapmem1.u_macro.mem[w] = poison(1, w);
            u_tapmem2.u_macro.mem[w] = poison(2, w);
            u_tapmem3.u_macro.mem[w] = poison(3, w);
        end
        for (int c = 0; c < 192; c = c + 1) begin
            for (int k = 0; k < 8; k = k + 1) begin
                int m;
                int w;
                logic [63:0] word;
                m = tap_memory(c);
                w = tap_word(c, k);
                case (m)
                    0: word = u_tapmem0.u_macro.mem[w];
                    1: word = u_tapmem1.u_macro.mem[w];
                    2: word = u_tapmem2.u_macro.mem[w];
                    default: word = u_tapmem3.u_macro.mem[w];
                endcase
                word[32*(k%2) +: 32] = taps[8*c+k];
                case (m)
                    0: u_tapmem0.u_macro.mem[w] = word;
                    1: u_tapmem1.u_macro.mem[w] = word;
                    2: u_tapmem2.u_macro.mem[w] = word;
                    default: u_tapmem3.u_macro.mem[w] = word;
                endcase
            end
        end
    endtask

    function automatic logic [31:0] sample(input int d, input int s);
        if (s < 0 || s >= 192)
            return 32'd0;
        return det_lines[48*d + s/4][32*(s%4) +: 32];
    endfunction

    // OPERAND MONITOR
    // Every lane operand is compared with the sample and tap it must carry, and the first use of
    // each sample must come at most 4 cycles after the address of its word was registered.
    int   detection;
    int   edge_count = 0;
    int   address_edge [0:191];
    logic used [0:191];
    logic stage_valid [0:1];
    int   stage_group [0:1];
    int   stage_tap [0:1];
    int   latency_worst = 0;
    int   checked;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        if (stage_valid[1]) begin
            for (int lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                int c;
                int s;
                c = LANES * stage_group[1] + lane_index;
                s = c + stage_tap[1] - 3;
                if (c < 192) begin
                    checked = checked + 1;
                    if (lane_b[32*lane_index +: 32] !== sample(detection, s))
                        fail($sformatf("group %0d tap %0d lane %0d: sample %08h, expected x[%0d] = %08h", stage_group[1],
                             stage_tap[1], lane_index, lane_b[32*lane_index +: 32], s, sample(detection, s)));
                    if (lane_w[32*lane_index +: 32] !== taps[8*c + stage_tap[1]])
                        fail($sformatf("group %0d tap %0d lane %0d: tap %08h, expected %08h", stage_group[1],
                             stage_tap[1], lane_index, lane_w[32*lane_index +: 32], taps[8*c + stage_tap[1]]));
                    if (s >= 0 && s < 192 && !used[s]) begin
                        int latency;
                        latency = edge_count - address_edge[s] + 1;
                        used[s] = 1'b1;
                        if (latency > latency_worst)
                            latency_worst = latency;
                        if (latency > 4)
                            fail($sformatf("x[%0d] reaches lane %0d %0d cycles after its address", s, lane_index, latency));
                    end
                end
            end
            if (lane_first !== (stage_tap[1] == 0))
                fail($sformatf("group %0d tap %0d: accumulate_first %b", stage_group[1], stage_tap[1], lane_first));
        end
        if (chbuf_ce && chbuf_addr < 96) begin
            address_edge[2*chbuf_addr] = edge_count;
            address_edge[2*chbuf_addr+1] = edge_count;
        end
        stage_valid[0] <= issue_valid;
        stage_group[0] <= issue_group;
        stage_tap[0] <= issue_tap;
        stage_valid[1] <= stage_valid[0];
        stage_group[1] <= stage_group[0];
        stage_tap[1] <= stage_tap[0];
    end

    // RUN
    int cycles;
    int cal_done_cycle;
    int chbuf_late;

    always @(posedge clk) begin
        if (cal_done_cycle >= 0 && chbuf_ce)
            chbuf_late <= chbuf_late + 1;
    end

    initial begin
        rst = 1'b1;
        start = 1'b0;
        stage_valid[0] = 1'b0;
        stage_valid[1] = 1'b0;
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "calib_tb: no +case=DIR");
        folder = {folder, "/"};
        need_file("config.hex", 3);
        $readmemh({folder, "config.hex"}, config_words);
        detections = config_words[1];
        if (detections < 1 || detections > 64)
            $fatal(1, "calib_tb: bad detection count %0d", detections);
        need_file("taps.hex", 1536);
        need_file("det.hex", 48 * detections);
        need_file("img_cal.hex", 48 * detections);
        $readmemh({folder, "taps.hex"}, taps);
        $readmemh({folder, "det.hex"}, det_lines, 0, 48 * detections - 1);
        $readmemh({folder, "img_cal.hex"}, image, 0, 48 * detections - 1);
        load_taps();

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        for (detection = 0; detection < detections; detection = detection + 1) begin
            for (int w = 0; w < 256; w = w + 1) begin
                u_s1.u_macro.mem[w] = {4{32'hbad00000 | 32'(w)}};
                if (w < 96)
                    u_chbuf.u_macro.mem[w] = det_lines[48*detection + w/2][64*(w%2) +: 64];
                else
                    u_chbuf.u_macro.mem[w] = poison(7, w);
            end
            for (int s = 0; s < 192; s = s + 1) begin
                address_edge[s] = -100;
                used[s] = 1'b0;
            end
            cal_done_cycle = -1;
            chbuf_late = 0;
            checked = 0;

            // Cycle n follows the n-th edge after the one that takes start. Stimulus and samples sit on falling edges.
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 0;
            while (!done && cycles < LIMIT_CYCLES + 50) begin
                @(negedge clk);
                cycles = cycles + 1;
                if (cal_done && cal_done_cycle < 0)
                    cal_done_cycle = cycles;
            end
            if (!done)
                fail($sformatf("detection %0d: no done after %0d cycles", detection, cycles));
            if (cycles > LIMIT_CYCLES)
                fail($sformatf("detection %0d: %0d cycles, budget %0d", detection, cycles, LIMIT_CYCLES));
            if (cal_done_cycle < 0)
                fail($sformatf("detection %0d: no cal_done", detection));
            @(negedge clk);
            if (checked != 192 * 8)
                fail($sformatf("detection %0d: %0d lane operands checked, expected %0d", detection, checked, 192 * 8));
            for (int s = 0; s < 192; s = s + 1) begin
                if (!used[s])
                    fail($sformatf("detection %0d: x[%0d] never reached a lane", detection, s));
            end
            if (chbuf_late != 0)
                fail($sformatf("detection %0d: %0d channel-buffer reads after cal_done", detection, chbuf_late));

            for (int w = 0; w < 256; w = w + 1) begin
                logic [127:0] expected;
                expected = (w < 48) ? image[48*detection + w] : {4{32'hbad00000 | 32'(w)}};
                if (u_s1.u_macro.mem[w] !== expected)
                    fail($sformatf("detection %0d: S1 word %0d is %032h, expected %032h", detection, w,
                         u_s1.u_macro.mem[w], expected));
            end
            $display("calib_tb: LANES=%0d detection %0d: done %0d cycles after start, cal_done after %0d, first-use latency %0d",
                     LANES, detection, cycles, cal_done_cycle, latency_worst);
            repeat (3) @(negedge clk);
        end

        if (errors != 0)
            $fatal(1, "calib_tb: FAIL %s with %0d errors", folder, errors);
        $display("calib_tb: PASS %s LANES=%0d, %0d detections", folder, LANES, detections);
        $finish;
    end

endmodule
