`timescale 1ns/1ps

module cobija_bf_tb;

    localparam int MAX_DETECTIONS = 64;
    localparam int MAX_OUT_BEATS = 4 * MAX_DETECTIONS;
    localparam int MAX_SENDS = 512;
    localparam int MAX_CASES = 16;
    localparam int TAP_WORDS = 1536;
    localparam int GRID_WORDS = 128;
    localparam int DETECTION_LIMIT = 2200;

    localparam logic [15:0] CTRL = 16'h0000;
    localparam logic [15:0] THRESHOLD = 16'h0004;
    localparam logic [15:0] STATUS = 16'h0008;
    localparam logic [15:0] DETECTIONS = 16'h000C;
    localparam logic [15:0] ID = 16'h0010;
    localparam logic [15:0] TAPS = 16'h2000;
    localparam logic [15:0] GRID = 16'h3800;
    localparam logic [63:0] EMPTY_BEAT = 64'h0100_0000_0000_0000;

    localparam int KIND_NORMAL = 0;
    localparam int KIND_SHORT = 1;
    localparam int KIND_LONG = 2;

    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_SLOW = 2;
    localparam int SINK_STOP = 3;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic clk_sample = 1'b0;
    logic hclk_sample = 1'b0;
    logic rst_n = 1'b0;
    wire  hresetn;
    real  clk_period_ns = 0.943;
    real  hclk_period_ns = 2.0;

    // PORTS
    logic         det_tvalid = 1'b0;
    wire          det_tready;
    logic [127:0] det_tdata = 128'h0;
    logic [15:0]  det_tuser = 16'h0;
    logic         det_tlast = 1'b0;
    wire          pk_tvalid;
    logic         pk_tready = 1'b0;
    wire  [63:0]  pk_tdata;
    wire  [15:0]  pk_tuser;
    wire          pk_tlast;
    wire          hsel;
    wire  [15:0]  haddr;
    wire  [1:0]   htrans;
    wire          hwrite;
    wire  [2:0]   hsize;
    wire  [2:0]   hburst = 3'b000;
    wire  [3:0]   hprot = 4'b0011;
    wire  [31:0]  hwdata;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    wire  [7:0]   scan_out;

    // The bus has one other slave, which owns the data phase while it holds other_ready low.
    // An unknown hreadyout before the fabric reset must not reach the input as X.
    wire other_ready;
    wire hready = (hreadyout === 1'b0) ? 1'b0 : other_ready;

    cobija_bf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .det_tvalid (det_tvalid),
        .det_tready (det_tready),
        .det_tdata  (det_tdata),
        .det_tuser  (det_tuser),
        .det_tlast  (det_tlast),
        .pk_tvalid  (pk_tvalid),
        .pk_tready  (pk_tready),
        .pk_tdata   (pk_tdata),
        .pk_tuser   (pk_tuser),
        .pk_tlast   (pk_tlast),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (hburst),
        .hprot      (hprot),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    ahb_master u_ahb (
        .hclk        (hclk),
        .sample      (hclk_sample),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hwdata      (hwdata),
        .other_ready (other_ready),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata)
    );

    // the ID carries LANES, which is 4 or 5
    logic [31:0] id_value = 32'hCB0F_0004;

    // RESULT
    int     errors = 0;
    logic   finished = 1'b0;
    longint clk_cycle = 0;
    int     packets_done = 0;
    int     beats_accepted = 0;
    longint input_blocked_cycles = 0;
    longint output_stalled_cycles = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 25 && !finished)
            $display("BENCH FAIL %s (%0.3f ns, clk cycle %0d)", message, $realtime, clk_cycle);
    endtask

    task automatic finish_run();
        int total;
        total = errors + u_ahb.protocol_errors;
        if (!finished) begin
            finished = 1'b1;
            $display("%0d packets, %0d detection beats taken, input held off %0d cycles, output stalled %0d cycles, %0d clk cycles",
                     packets_done, beats_accepted, input_blocked_cycles, output_stalled_cycles, clk_cycle);
            if (total == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %0d errors", total);
            $finish;
        end
    endtask

    // Ends the run at once; the calling process stops here.
    task automatic fatal(input string message);
        fail(message);
        finish_run();
        forever
            @(posedge clk);
    endtask

    // CLOCK GENERATION
    initial begin
        int period_ps;
        int high_ps;
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 0.943;
        period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps - 10) / 1000.0);
            clk_sample = 1'b1;
            #0.010;
            clk = 1'b1;
            clk_sample = 1'b0;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    initial begin
        int period_ps;
        if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
            hclk_period_ns = 2.0;
        period_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
        #0.3;
        forever begin
            #((period_ps - period_ps / 2 - 10) / 1000.0);
            hclk_sample = 1'b1;
            #0.010;
            hclk = 1'b1;
            hclk_sample = 1'b0;
            #((period_ps / 2) / 1000.0);
            hclk = 1'b0;
        end
    end

    // WATCHDOG
    real watchdog_us = 300.0;

    initial begin
        if (!$value$plusargs("watchdog_us=%f", watchdog_us))
            watchdog_us = 300.0;
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
    end

    // PORT SAMPLES
    logic         sampled_rst_n = 1'b0;
    logic         sampled_det_tvalid = 1'b0;
    logic         sampled_det_tready = 1'b0;
    logic         sampled_pk_tvalid = 1'b0;
    logic         sampled_pk_tready = 1'b0;
    logic [63:0]  sampled_pk_tdata = 64'h0;
    logic [15:0]  sampled_pk_tuser = 16'h0;
    logic         sampled_pk_tlast = 1'b0;

    // COMPUTE RESET CONTROL
    int   reset_low_cycles = 0;
    logic reset_hold = 1'b1;
    int   reset_drops = 0;

    // CASE VECTORS
    string        test_name = "stream";
    string        case_list [0:MAX_CASES-1];
    int           case_count = 0;
    int           repeat_count = 1;
    string        case_name = "";
    logic [31:0]  config_words [0:2];
    logic [31:0]  case_taps [0:TAP_WORDS-1];
    logic [31:0]  case_grid [0:GRID_WORDS-1];
    logic [147:0] det_words [0:48*MAX_DETECTIONS-1];
    logic [31:0]  count_words [0:MAX_DETECTIONS-1];
    logic [83:0]  out_words [0:MAX_OUT_BEATS-1];
    int           out_first [0:MAX_DETECTIONS-1];
    logic [15:0]  detection_tuser [0:MAX_DETECTIONS-1];
    int           case_detections = 0;
    int           case_beats = 0;
    logic [15:0]  case_threshold = 16'h0100;

    // what the tap memories hold, as far as the bench has written them
    logic [31:0]  loaded_taps [0:TAP_WORDS-1];
    logic [31:0]  loaded_grid [0:GRID_WORDS-1];
    logic         memory_known = 1'b0;

    function automatic logic file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        int beats;
        folder = {"tests/cases/", name, "/"};
        foreach (config_words[i])
            config_words[i] = 32'hFFFF_FFFF;
        if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "taps.hex"}) || !file_exists({folder, "grid.hex"})
            || !file_exists({folder, "det.hex"}) || !file_exists({folder, "count.hex"}) || !file_exists({folder, "out.hex"}))
            fatal({"vector files missing in ", folder});
        $readmemh({folder, "config.hex"}, config_words);
        case_name = name;
        case_threshold = config_words[0][15:0];
        case_detections = config_words[1];
        case_beats = config_words[2];
        if (config_words[1] < 1 || config_words[1] > MAX_DETECTIONS || config_words[2] < 1 || config_words[2] > MAX_OUT_BEATS)
            fatal($sformatf("case %s: bad config.hex (%0d detections, %0d beats)", name, config_words[1], config_words[2]));
        for (int i = 0; i < 48 * case_detections; i++)
            det_words[i] = {3'b111, 145'h0};
        for (int i = 0; i < case_beats; i++)
            out_words[i] = {3'b111, 81'h0};
        $readmemh({folder, "taps.hex"}, case_taps);
        $readmemh({folder, "grid.hex"}, case_grid);
        $readmemh({folder, "det.hex"}, det_words, 0, 48 * case_detections - 1);
        $readmemh({folder, "count.hex"}, count_words, 0, case_detections - 1);
        $readmemh({folder, "out.hex"}, out_words, 0, case_beats - 1);
        beats = 0;
        for (int d = 0; d < case_detections; d++) begin
            out_first[d] = beats;
            detection_tuser[d] = det_words[48 * d][143:128];
            if (count_words[d] < 1 || count_words[d] > 4)
                fatal($sformatf("case %s: count of detection %0d is %0d", name, d, count_words[d]));
            beats += count_words[d];
            for (int b = 0; b < 48; b++)
                if (det_words[48 * d + b][147:145] != 3'b000 || det_words[48 * d + b][144] != (b == 47))
                    fatal($sformatf("case %s: det.hex line %0d unreadable", name, 48 * d + b));
            for (int e = 0; e < d; e++)
                if (detection_tuser[e] == detection_tuser[d])
                    fatal($sformatf("case %s: TUSER %04h repeats", name, detection_tuser[d]));
        end
        if (beats != case_beats)
            fatal($sformatf("case %s: count.hex sums to %0d, config says %0d", name, beats, case_beats));
        for (int d = 0; d < case_detections; d++)
            for (int b = 0; b < count_words[d]; b++)
                if (out_words[out_first[d] + b][83:81] != 3'b000 || out_words[out_first[d] + b][79:64] != detection_tuser[d]
                    || out_words[out_first[d] + b][80] != (b == count_words[d] - 1))
                    fatal($sformatf("case %s: out.hex line %0d unreadable or inconsistent", name, out_first[d] + b));
        $display("case %s: threshold %0d, %0d detections, %0d output beats", name, case_threshold, case_detections, case_beats);
    endtask

    // INPUT DRIVER
    // One entry a detection: kind, parameter (short: beats sent, long: extra beats), and
    // whether its packet is expected to be the EMPTY beat.
    int   send_detection [0:MAX_SENDS-1];
    int   send_kind [0:MAX_SENDS-1];
    int   send_parameter [0:MAX_SENDS-1];
    logic send_empty [0:MAX_SENDS-1];
    int   send_count = 0;
    int   send_next = 0;

    logic drive_active = 1'b0;
    int   drive_beat = 0;
    int   drive_length = 0;
    int   drive_gap = 0;
    int   input_stall = 0;
    logic input_hold = 1'b0;
    logic previous_det_tready = 1'b0;
    logic previous_det_accept = 1'b0;
    logic ready_rule_reported = 1'b0;

    task automatic enqueue(input int detection, input int kind = KIND_NORMAL, input int parameter_value = 0,
                           input logic empty = 1'b0);
        if (send_count >= MAX_SENDS)
            fatal("send list full");
        send_detection[send_count] = detection % case_detections;
        send_kind[send_count] = kind;
        send_parameter[send_count] = parameter_value;
        send_empty[send_count] = empty;
        send_count++;
    endtask

    function automatic logic [147:0] beat_word(input int entry, input int beat);
        int detection;
        logic [147:0] word;
        detection = send_detection[entry];
        if (beat < 48) begin
            word = det_words[48 * detection + beat];
            if (send_kind[entry] == KIND_SHORT)
                word[144] = (beat == send_parameter[entry] - 1);
            if (send_kind[entry] == KIND_LONG)
                word[144] = 1'b0;
        end else begin
            word = det_words[48 * ((detection + 1) % case_detections) + (beat - 48) % 48];
            word[144] = (beat == drive_length - 1);
        end
        // only beat 0 carries the TUSER that the packet must return
        if (beat != 0)
            word[143:128] = 16'($urandom);
        return word;
    endfunction

    // SCOREBOARD
    int     expect_detection [0:MAX_SENDS-1];
    logic   expect_empty [0:MAX_SENDS-1];
    int     expect_count = 0;
    int     expect_next = 0;
    int     expect_beat = 0;
    logic   packet_open = 1'b0;
    logic   packet_rogue = 1'b0;
    int     packet_detection = 0;
    logic   packet_empty = 1'b0;
    logic   dropped [0:MAX_DETECTIONS-1];
    logic   dropped_pending = 1'b0;
    int     packets_since_fabric_reset = 0;
    longint packet_start [0:MAX_SENDS-1];
    int     packets_started = 0;
    int     sink_mode = SINK_STOP;
    int     sink_stall = 0;
    logic   check_enable = 1'b0;
    logic   pk_valid_seen = 1'b0;

    logic         previous_pk_tvalid = 1'b0;
    logic         previous_pk_tready = 1'b0;
    logic [63:0]  previous_pk_tdata = 64'h0;
    logic [15:0]  previous_pk_tuser = 16'h0;
    logic         previous_pk_tlast = 1'b0;
    logic [3:0]   rst_history = 4'hF;
    int           guard = 8;

    function automatic string describe(input logic [63:0] beat);
        if (beat[56])
            return $sformatf("%016h (EMPTY)", beat);
        return $sformatf("%016h (m=%0d az=%0d el=%0d az_off=%0d el_off=%0d rank=%0d)", beat, beat[15:0], beat[21:16],
                         beat[27:24], $signed(beat[39:32]), $signed(beat[47:40]), beat[49:48]);
    endfunction

    function automatic int find_detection(input logic [15:0] tuser);
        for (int d = 0; d < case_detections; d++)
            if (detection_tuser[d] == tuser)
                return d;
        return -1;
    endfunction

    task automatic drop_pending();
        int count;
        count = 0;
        for (int i = expect_next; i < expect_count; i++) begin
            dropped[expect_detection[i]] = 1'b1;
            count++;
        end
        if (drive_active || send_next < send_count)
            count++;
        expect_next = expect_count;
        expect_beat = 0;
        packet_open = 1'b0;
        drive_active = 1'b0;
        send_next = send_count;
        dropped_pending = 1'b1;
        reset_drops++;
        if (count > 0)
            $display("compute reset at clk cycle %0d drops %0d detections", clk_cycle, count);
    endtask

    task automatic take_beat();
        int detection;
        int position;
        logic [83:0] word;
        logic [63:0] expected_data;
        logic expected_last;

        if (!packet_open) begin
            packet_open = 1'b1;
            packet_rogue = 1'b0;
            expect_beat = 0;
            detection = find_detection(sampled_pk_tuser);
            if (packets_started < MAX_SENDS)
                packet_start[packets_started] = clk_cycle;
            packets_started++;
            position = -1;
            for (int i = expect_next; i < expect_count; i++)
                if (expect_detection[i] == detection && position < 0)
                    position = i;
            if (detection < 0) begin
                fail($sformatf("packet with unknown TUSER %04h", sampled_pk_tuser));
                packet_rogue = 1'b1;
            end else if (dropped[detection]) begin
                fail($sformatf("packet of detection %0d (TUSER %04h) that a compute reset dropped", detection, sampled_pk_tuser));
                packet_rogue = 1'b1;
            end else if (position < 0) begin
                fail($sformatf("unexpected packet of detection %0d (TUSER %04h): not pending", detection, sampled_pk_tuser));
                packet_rogue = 1'b1;
            end else if (position != expect_next) begin
                fail($sformatf("packet of detection %0d (TUSER %04h) out of order: %0d earlier packets missing, next expected TUSER %04h",
                               detection, sampled_pk_tuser, position - expect_next, detection_tuser[expect_detection[expect_next]]));
                expect_next = position;
            end
            packet_detection = detection;
            packet_empty = packet_rogue ? 1'b0 : expect_empty[expect_next];
        end

        if (!packet_rogue) begin
            if (packet_empty) begin
                expected_data = EMPTY_BEAT;
                expected_last = 1'b1;
            end else begin
                word = out_words[out_first[packet_detection] + expect_beat];
                expected_data = word[63:0];
                expected_last = word[80];
            end
            if (expect_beat >= (packet_empty ? 1 : count_words[packet_detection])) begin
                fail($sformatf("packet TUSER %04h: extra beat %0d %s", sampled_pk_tuser, expect_beat, describe(sampled_pk_tdata)));
            end else begin
                if (sampled_pk_tuser !== detection_tuser[packet_detection])
                    fail($sformatf("packet TUSER changed within the packet: %04h, then %04h", detection_tuser[packet_detection], sampled_pk_tuser));
                if (sampled_pk_tdata !== expected_data)
                    fail($sformatf("TUSER %04h beat %0d: got %s, expected %s", sampled_pk_tuser, expect_beat, describe(sampled_pk_tdata), describe(expected_data)));
                if (sampled_pk_tlast !== expected_last)
                    fail($sformatf("TUSER %04h beat %0d: TLAST %0b, expected %0b", sampled_pk_tuser, expect_beat, sampled_pk_tlast, expected_last));
            end
        end
        expect_beat++;

        if (sampled_pk_tlast === 1'b1) begin
            packet_open = 1'b0;
            expect_beat = 0;
            if (!packet_rogue) begin
                expect_next++;
                packets_done++;
                packets_since_fabric_reset++;
                if (dropped_pending) begin
                    foreach (dropped[d])
                        dropped[d] = 1'b0;
                    dropped_pending = 1'b0;
                end
            end
        end
    endtask

    // SAMPLING
    // Outputs are taken just before each rising edge and inputs change at the falling edge,
    // so the order of processes within one time step never matters.
    always @(posedge clk_sample) begin
        sampled_rst_n = rst_n;
        sampled_det_tvalid = det_tvalid;
        sampled_det_tready = det_tready;
        sampled_pk_tvalid = pk_tvalid;
        sampled_pk_tready = pk_tready;
        sampled_pk_tdata = pk_tdata;
        sampled_pk_tuser = pk_tuser;
        sampled_pk_tlast = pk_tlast;
    end

    // CLK PROCESS
    // Each falling edge handles the rising edge just passed, then sets the inputs for the next.
    // Driver, sink and checks share this process, so their order within a cycle is fixed.
    always @(negedge clk) begin
        logic accepted;
        clk_cycle++;
        rst_history = {rst_history[2:0], sampled_rst_n};

        // compute reset at the pin
        if (!sampled_rst_n) begin
            if (rst_history[1])
                drop_pending();
            guard = 4;
        end else if (guard > 0) begin
            guard--;
        end

        // port checks
        if (check_enable) begin
            if (rst_history[2:1] == 2'b00) begin
                if (sampled_det_tready !== 1'b0)
                    fail($sformatf("det_tready is %b while the compute side is in reset", sampled_det_tready));
                if (sampled_pk_tvalid !== 1'b0)
                    fail($sformatf("pk_tvalid is %b while the compute side is in reset", sampled_pk_tvalid));
            end
            if (sampled_rst_n && guard == 0) begin
                if ($isunknown(sampled_det_tready) || $isunknown(sampled_pk_tvalid))
                    fail("det_tready or pk_tvalid unknown");
                if (sampled_pk_tvalid === 1'b1 && ($isunknown(sampled_pk_tdata) || $isunknown(sampled_pk_tuser) || $isunknown(sampled_pk_tlast)))
                    fail("pk_tdata, pk_tuser or pk_tlast unknown while pk_tvalid");
                if (previous_pk_tvalid && !previous_pk_tready) begin
                    if (sampled_pk_tvalid !== 1'b1)
                        fail("pk_tvalid dropped before the beat was accepted");
                    else if (sampled_pk_tdata !== previous_pk_tdata || sampled_pk_tuser !== previous_pk_tuser || sampled_pk_tlast !== previous_pk_tlast)
                        fail("pk_tdata, pk_tuser or pk_tlast changed while stalled");
                end
                if (previous_det_tready && sampled_det_tready === 1'b1 && !ready_rule_reported) begin
                    fail("det_tready high in two cycles in a row (reported once)");
                    ready_rule_reported = 1'b1;
                end
                if (previous_det_accept && sampled_det_tvalid && sampled_det_tready === 1'b1)
                    fail("detection beats accepted in two cycles in a row");
                if (sampled_pk_tvalid === 1'b1)
                    pk_valid_seen = 1'b1;
            end
            if (sampled_pk_tvalid === 1'b1 && sampled_pk_tready)
                take_beat();
        end
        previous_pk_tvalid = (sampled_pk_tvalid === 1'b1) && sampled_rst_n && guard == 0;
        previous_pk_tready = sampled_pk_tready;
        previous_pk_tdata = sampled_pk_tdata;
        previous_pk_tuser = sampled_pk_tuser;
        previous_pk_tlast = sampled_pk_tlast;
        previous_det_tready = (sampled_det_tready === 1'b1) && sampled_rst_n && guard == 0;
        previous_det_accept = (sampled_det_tready === 1'b1) && sampled_det_tvalid && sampled_rst_n && guard == 0;

        // input driver
        accepted = sampled_det_tvalid && sampled_det_tready === 1'b1;
        if (sampled_rst_n && sampled_det_tvalid && !accepted)
            input_blocked_cycles++;
        if (sampled_rst_n && sampled_pk_tvalid === 1'b1 && !sampled_pk_tready)
            output_stalled_cycles++;
        if (!sampled_rst_n) begin
            det_tvalid = 1'b0;
        end else begin
            if (accepted) begin
                beats_accepted++;
                if (drive_beat == 47 && send_kind[send_next] != KIND_SHORT) begin
                    expect_detection[expect_count] = send_detection[send_next];
                    expect_empty[expect_count] = send_empty[send_next];
                    expect_count++;
                end
                drive_beat++;
                if (drive_beat == drive_length) begin
                    drive_active = 1'b0;
                    send_next++;
                    if (input_stall == 1 && $urandom_range(3) == 0)
                        drive_gap = $urandom_range(400, 20);
                    if (input_stall == 2)
                        drive_gap = $urandom_range(6000, 1000);
                end else if (input_stall != 0 && $urandom_range(2) == 0) begin
                    drive_gap = $urandom_range(6, 1);
                end
            end
            if (!sampled_det_tvalid || accepted) begin
                if (!drive_active && send_next < send_count && !input_hold) begin
                    drive_active = 1'b1;
                    drive_beat = 0;
                    case (send_kind[send_next])
                        KIND_SHORT: drive_length = send_parameter[send_next];
                        KIND_LONG: drive_length = 48 + send_parameter[send_next];
                        default: drive_length = 48;
                    endcase
                end
                if (drive_gap > 0) begin
                    drive_gap--;
                    det_tvalid = 1'b0;
                end else if (drive_active) begin
                    logic [147:0] word;
                    word = beat_word(send_next, drive_beat);
                    det_tvalid = 1'b1;
                    det_tdata = word[127:0];
                    det_tuser = word[143:128];
                    det_tlast = word[144];
                end else begin
                    det_tvalid = 1'b0;
                end
            end
        end

        // output sink
        case (sink_mode)
            SINK_ALWAYS: pk_tready = 1'b1;
            SINK_STOP: pk_tready = 1'b0;
            SINK_RANDOM: begin
                if (sink_stall > 0) begin
                    sink_stall--;
                    pk_tready = 1'b0;
                end else if ($urandom_range(99) < 3) begin
                    sink_stall = $urandom_range(300, 10);
                    pk_tready = 1'b0;
                end else begin
                    pk_tready = ($urandom_range(99) < 60);
                end
            end
            default: begin
                if (sink_stall > 0) begin
                    sink_stall--;
                    pk_tready = 1'b0;
                end else if ($urandom_range(99) < 1) begin
                    sink_stall = $urandom_range(5000, 500);
                    pk_tready = 1'b0;
                end else begin
                    pk_tready = ($urandom_range(99) < 30);
                end
            end
        endcase

        // compute reset for the next edge
        if (reset_low_cycles > 0) begin
            rst_n = 1'b0;
            reset_low_cycles--;
        end else begin
            rst_n = !reset_hold;
        end
    end

    // WAITING
    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_hclk(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    function automatic logic drained();
        return !drive_active && send_next == send_count && expect_next == expect_count && !packet_open;
    endfunction

    task automatic wait_drained(input string what);
        longint limit;
        limit = clk_cycle + 30000 + 8000 * (send_count - send_next + expect_count - expect_next);
        while (!drained() && clk_cycle < limit)
            @(posedge clk);
        if (!drained())
            fatal($sformatf("%s: timed out with %0d detections unsent, %0d packets outstanding (next TUSER %04h)",
                            what, send_count - send_next, expect_count - expect_next,
                            expect_next < expect_count ? detection_tuser[expect_detection[expect_next]] : 16'h0));
    endtask

    task automatic wait_sent(input string what, input int cycles = 20000);
        longint limit;
        limit = clk_cycle + cycles;
        while ((drive_active || send_next < send_count) && clk_cycle < limit)
            @(posedge clk);
        if (drive_active || send_next < send_count)
            fatal($sformatf("%s: input not accepted, %0d of beats taken so far", what, beats_accepted));
    endtask

    task automatic wait_packets(input int count, input string what, input int cycles = 10000);
        longint limit;
        limit = clk_cycle + cycles;
        while (packets_done < count && clk_cycle < limit)
            @(posedge clk);
        if (packets_done < count)
            fatal($sformatf("%s: %0d packets after %0d cycles, waiting for %0d", what, packets_done, cycles, count));
    endtask

    // AHB ACCESS
    // A memory access waits for one round trip of the request channel, 5 or 6 hclk cycles
    // alone and 7 or 8 right behind another access at the functional periods. Only an access
    // right behind a write of CTRL or THRESHOLD also waits for the configuration push, which
    // takes 12 to 14. The first access of a list is not checked, since the list before it may
    // have ended with such a write.
    int memory_wait_limit = 10;

    task automatic check_memory_waits(input string what, output int longest);
        longest = 0;
        for (int i = 1; i < u_ahb.count; i++)
            if (u_ahb.command_select[i] && u_ahb.command_address[i] >= TAPS && !u_ahb.result_error[i]
                && !(u_ahb.command_write[i - 1] && (u_ahb.command_address[i - 1] == CTRL || u_ahb.command_address[i - 1] == THRESHOLD))
                && u_ahb.result_waits[i] > longest)
                longest = u_ahb.result_waits[i];
        if (longest > memory_wait_limit)
            fail($sformatf("%s: a memory access waited %0d hclk cycles, limit %0d", what, longest, memory_wait_limit));
    endtask

    function automatic string response_name(input logic error);
        string name;
        name = error ? "ERROR" : "OKAY";
        return name;
    endfunction

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
        logic error;
        u_ahb.read(address, data, error);
        if (error !== expect_error)
            fail($sformatf("read of 0x%04h: %s response, expected %s", address, response_name(error), response_name(expect_error)));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
        logic error;
        u_ahb.write(address, data, error);
        if (error !== expect_error)
            fail($sformatf("write of 0x%04h: %s response, expected %s", address, response_name(error), response_name(expect_error)));
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: 0x%04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    endtask

    task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
        logic [31:0] data;
        int count;
        count = 0;
        data = ~value;
        while ((data & mask) != (value & mask) && count < polls) begin
            reg_read(STATUS, data);
            count++;
        end
        if ((data & mask) != (value & mask))
            fail($sformatf("%s: STATUS %08h after %0d reads", what, data, polls));
    endtask

    function automatic logic [15:0] tap_address(input int line);
        return TAPS + 16'(4 * line);
    endfunction

    function automatic logic [15:0] grid_address(input int entry);
        return GRID + 16'(4 * entry);
    endfunction

    task automatic load_memories();
        int writes;
        int longest;
        u_ahb.clear();
        for (int i = 0; i < TAP_WORDS; i++)
            if (!memory_known || loaded_taps[i] !== case_taps[i])
                u_ahb.push(tap_address(i), 1'b1, case_taps[i]);
        for (int i = 0; i < GRID_WORDS; i++)
            if (!memory_known || loaded_grid[i] !== case_grid[i])
                u_ahb.push(grid_address(i), 1'b1, case_grid[i]);
        writes = u_ahb.count;
        u_ahb.run();
        for (int i = 0; i < writes; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("memory write of 0x%04h got ERROR", u_ahb.command_address[i]));
        check_memory_waits("memory load", longest);
        foreach (case_taps[i])
            loaded_taps[i] = case_taps[i];
        foreach (case_grid[i])
            loaded_grid[i] = case_grid[i];
        memory_known = 1'b1;
        $display("loaded %0d memory words at clk cycle %0d, at most %0d wait states", writes, clk_cycle, longest);
    endtask

    task automatic verify_memories(input string what);
        int mismatches;
        int longest;
        u_ahb.clear();
        for (int i = 0; i < TAP_WORDS; i++)
            u_ahb.push(tap_address(i), 1'b0, 32'h0);
        for (int i = 0; i < GRID_WORDS; i++)
            u_ahb.push(grid_address(i), 1'b0, 32'h0);
        u_ahb.run();
        check_memory_waits(what, longest);
        mismatches = 0;
        for (int i = 0; i < TAP_WORDS + GRID_WORDS; i++) begin
            logic [31:0] expected;
            expected = (i < TAP_WORDS) ? loaded_taps[i] : loaded_grid[i - TAP_WORDS];
            if (u_ahb.result_error[i] || u_ahb.result_rdata[i] !== expected) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("%s: 0x%04h reads %08h with %s, expected %08h", what, u_ahb.command_address[i],
                                   u_ahb.result_rdata[i], response_name(u_ahb.result_error[i]), expected));
            end
        end
        $display("%s: %0d words read back, %0d mismatches, at most %0d wait states", what, TAP_WORDS + GRID_WORDS, mismatches, longest);
    endtask

    task automatic program_case(input string name);
        logic [31:0] data;
        load_case(name);
        reg_read(STATUS, data);
        if (data[0])
            fail("engine busy before the memories are loaded");
        load_memories();
        reg_write(THRESHOLD, {16'h0, case_threshold});
    endtask

    // STARTUP AND END
    task automatic startup();
        foreach (dropped[d])
            dropped[d] = 1'b0;
        check_enable = 1'b1;
        wait_clk(12);
        memory_wait_limit = 5 + $rtoi(10.0 * clk_period_ns / hclk_period_ns + 0.999);
        reset_hold = 1'b0;
        while (hresetn !== 1'b1)
            @(posedge hclk);
        sink_mode = SINK_ALWAYS;
        pk_valid_seen = 1'b0;
        if (test_name != "ahb") begin
            reg_read(ID, id_value);
            if (id_value !== 32'hCB0F_0004 && id_value !== 32'hCB0F_0005)
                fail($sformatf("ID reads %08h, expected CB0F0004 or CB0F0005", id_value));
        end
        // the fabric must see the end of the compute reset before it may touch the memories
        wait_hclk(50);
    endtask

    task automatic end_checks(input logic packet_error = 1'b0);
        if (sampled_pk_tvalid === 1'b1)
            fail("pk_tvalid high after the last expected packet");
        wait_clk(200);
        if (sampled_pk_tvalid === 1'b1)
            fail("pk_tvalid high after the last expected packet");
        reg_expect(STATUS, 32'h0000_0005, {29'h0, packet_error, 2'b00}, "STATUS at the end");
        reg_expect(DETECTIONS, 32'h0000_FFFF, packets_since_fabric_reset, "DETECTIONS at the end");
    endtask

    // TESTS
    task automatic test_workload();
        int first;
        longint interval;
        longint longest;
        program_case(case_list[0]);
        if (case_detections < 2)
            fatal("the workload needs at least two detections");
        reg_write(CTRL, 32'h1);
        first = packets_started;
        for (int d = 0; d < case_detections; d++)
            enqueue(d);
        wait_drained("workload");
        longest = 0;
        for (int i = first + 1; i < packets_started; i++) begin
            interval = packet_start[i] - packet_start[i - 1];
            if (interval > longest)
                longest = interval;
        end
        $display("FIGURE detection_cycles %0d", longest);
        if (longest > DETECTION_LIMIT)
            fail($sformatf("detection interval %0d cycles is above the limit of %0d", longest, DETECTION_LIMIT));
        end_checks();
    endtask

    task automatic test_stream();
        for (int c = 0; c < case_count; c++) begin
            program_case(case_list[c]);
            if (c == 0)
                reg_write(CTRL, 32'h1);
            for (int r = 0; r < repeat_count; r++)
                for (int d = 0; d < case_detections; d++)
                    enqueue(d);
            wait_drained(case_list[c]);
        end
        end_checks();
    endtask

    task automatic test_malformed();
        int beats;
        program_case(case_list[0]);

        // short packet while disabled: it must leave its half free
        enqueue(0, KIND_SHORT, 20);
        wait_sent("short packet");
        wait_clk(40);
        reg_expect(STATUS, 32'h4, 32'h4, "PACKET_ERROR after a short packet");
        reg_write(STATUS, 32'h0);
        reg_expect(STATUS, 32'h4, 32'h4, "PACKET_ERROR after writing 0");
        reg_write(STATUS, 32'h4);
        reg_expect(STATUS, 32'h4, 32'h0, "PACKET_ERROR after writing 1");
        beats = beats_accepted;
        enqueue(1);
        enqueue(2);
        wait_sent("two packets after a short one while disabled", 2000);
        if (beats_accepted != beats + 96)
            fail($sformatf("%0d beats accepted for two packets", beats_accepted - beats));
        wait_clk(40);
        reg_expect(STATUS, 32'h4, 32'h0, "PACKET_ERROR after good packets");
        reg_write(CTRL, 32'h1);
        wait_drained("packets after a short one");

        // long packet
        enqueue(0, KIND_LONG, 5);
        enqueue(1);
        wait_drained("long packet");
        reg_expect(STATUS, 32'h4, 32'h4, "PACKET_ERROR after a long packet");
        reg_write(STATUS, 32'h4);
        reg_expect(STATUS, 32'h4, 32'h0, "PACKET_ERROR after clearing");

        // one-beat and 47-beat packets between good ones
        enqueue(2, KIND_SHORT, 1);
        enqueue(0);
        enqueue(1, KIND_SHORT, 47);
        enqueue(2);
        enqueue(1, KIND_LONG, 48);
        enqueue(0);
        wait_drained("short and long packets");
        reg_expect(STATUS, 32'h4, 32'h4, "PACKET_ERROR after the last malformed packets");
        reg_write(STATUS, 32'h4);
        end_checks();
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        int used_line;
        int used_entry;
        int served;
        int refused;
        longint start;
        int longest;
        logic [15:0] unmapped [0:15];

        // reset values
        reg_expect(CTRL, 32'h1, 32'h0, "CTRL reset value");
        reg_expect(THRESHOLD, 32'hFFFF, 32'h0100, "THRESHOLD reset value");
        reg_expect(STATUS, 32'h5, 32'h0, "STATUS reset value");
        reg_expect(DETECTIONS, 32'hFFFF, 32'h0, "DETECTIONS reset value");
        reg_read(ID, id_value);
        if (id_value !== 32'hCB0F_0004 && id_value !== 32'hCB0F_0005)
            fail($sformatf("ID reads %08h, expected CB0F0004 or CB0F0005", id_value));
        $display("ID %08h", id_value);

        // read and write
        reg_write(THRESHOLD, 32'h0000_1234);
        reg_expect(THRESHOLD, 32'hFFFF, 32'h1234, "THRESHOLD after write");
        reg_write(THRESHOLD, 32'hFFFF_ABCD);
        reg_expect(THRESHOLD, 32'hFFFF, 32'hABCD, "THRESHOLD after write with upper bits");
        reg_write(CTRL, 32'h1);
        reg_expect(CTRL, 32'h1, 32'h1, "CTRL after writing 1");
        reg_write(CTRL, 32'h0);
        reg_expect(CTRL, 32'h1, 32'h0, "CTRL after writing 0");

        // pipelined transfers, IDLE and BUSY
        u_ahb.clear();
        u_ahb.push(THRESHOLD, 1'b1, 32'h0000_0055);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b0, 32'h0, 3'b010, 2'b00);
        u_ahb.push(THRESHOLD, 1'b1, 32'h0000_0066);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b1, 32'h1, 3'b010, 2'b01);
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(ID, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 8; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("pipelined transfer %0d got ERROR", i));
        if (u_ahb.result_rdata[1][15:0] !== 16'h0055 || u_ahb.result_rdata[4][15:0] !== 16'h0066)
            fail($sformatf("pipelined THRESHOLD reads %04h, %04h, expected 0055, 0066", u_ahb.result_rdata[1][15:0], u_ahb.result_rdata[4][15:0]));
        if (u_ahb.result_rdata[6][0] !== 1'b0)
            fail("a BUSY transfer wrote CTRL");
        if (u_ahb.result_rdata[7] !== id_value)
            fail("pipelined ID read");
        for (int i = 0; i < 8; i++)
            if ((i == 2 || i == 5) && u_ahb.result_waits[i] != 0)
                fail("IDLE or BUSY transfer got wait states");

        // wait states of another slave: the next transfer here waits in its address phase
        u_ahb.clear();
        u_ahb.push_other(3);
        u_ahb.push(THRESHOLD, 1'b1, 32'h0000_0123);
        u_ahb.push_other(1);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b1, 32'h1);
        u_ahb.push_other(4);
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(16'h0100, 1'b0, 32'h0);
        u_ahb.push_other(2);
        u_ahb.push(CTRL, 1'b1, 32'h0);
        u_ahb.push_other(2);
        u_ahb.push(ID, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < u_ahb.count; i++) begin
            if (u_ahb.result_error[i] !== (i == 7))
                fail($sformatf("transfer %0d next to another slave's wait states: %s", i, response_name(u_ahb.result_error[i])));
            if (!u_ahb.command_select[i] && u_ahb.result_waits[i] != u_ahb.command_stall[i])
                fail($sformatf("transfer %0d to the other slave: %0d wait states, expected %0d", i, u_ahb.result_waits[i], u_ahb.command_stall[i]));
        end
        if (u_ahb.result_rdata[3][15:0] !== 16'h0123 || u_ahb.result_rdata[6][0] !== 1'b1 || u_ahb.result_rdata[11] !== id_value
            || u_ahb.result_rdata[12][0] !== 1'b0)
            fail($sformatf("reads next to another slave's wait states: THRESHOLD %08h, CTRL %08h, ID %08h, CTRL %08h",
                           u_ahb.result_rdata[3], u_ahb.result_rdata[6], u_ahb.result_rdata[11], u_ahb.result_rdata[12]));

        // read-only registers ignore writes
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_write(DETECTIONS, 32'h0000_1234);
        reg_write(ID, 32'h0000_0000);
        reg_expect(STATUS, 32'h5, 32'h0, "STATUS after write");
        reg_expect(DETECTIONS, 32'hFFFF, 32'h0, "DETECTIONS after write");
        reg_expect(ID, 32'hFFFF_FFFF, id_value, "ID after write");

        // memories
        program_case(case_list[0]);
        verify_memories("readback after load");
        u_ahb.clear();
        u_ahb.push(tap_address(100), 1'b1, 32'h1357_9BDF);
        u_ahb.push(tap_address(100), 1'b0, 32'h0);
        u_ahb.push(tap_address(101), 1'b0, 32'h0);
        u_ahb.push(tap_address(99), 1'b0, 32'h0);
        u_ahb.push(tap_address(101), 1'b1, 32'h2468_ACE0);
        u_ahb.push(tap_address(100), 1'b0, 32'h0);
        u_ahb.push(tap_address(101), 1'b0, 32'h0);
        u_ahb.push(tap_address(100), 1'b1, loaded_taps[100]);
        u_ahb.push(tap_address(101), 1'b1, loaded_taps[101]);
        u_ahb.run();
        for (int i = 0; i < 9; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("single tap transfer %0d got ERROR", i));
        if (u_ahb.result_rdata[1] !== 32'h1357_9BDF || u_ahb.result_rdata[2] !== loaded_taps[101] || u_ahb.result_rdata[3] !== loaded_taps[99]
            || u_ahb.result_rdata[5] !== 32'h1357_9BDF || u_ahb.result_rdata[6] !== 32'h2468_ACE0)
            fail($sformatf("tap half writes: read %08h %08h %08h %08h %08h", u_ahb.result_rdata[1], u_ahb.result_rdata[2],
                           u_ahb.result_rdata[3], u_ahb.result_rdata[5], u_ahb.result_rdata[6]));

        // memory accesses between transfers to another slave with wait states
        u_ahb.clear();
        u_ahb.push_other(2);
        u_ahb.push(tap_address(200), 1'b1, 32'hA5A5_0F0F);
        u_ahb.push_other(3);
        u_ahb.push(tap_address(200), 1'b0, 32'h0);
        u_ahb.push(grid_address(5), 1'b0, 32'h0);
        u_ahb.push_other(5);
        u_ahb.push(tap_address(200), 1'b1, loaded_taps[200]);
        u_ahb.push_other(1);
        u_ahb.push(tap_address(200), 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < u_ahb.count; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("memory transfer %0d next to another slave's wait states got ERROR", i));
        if (u_ahb.result_rdata[3] !== 32'hA5A5_0F0F || u_ahb.result_rdata[4] !== loaded_grid[5] || u_ahb.result_rdata[8] !== loaded_taps[200])
            fail($sformatf("memory reads next to another slave's wait states: %08h %08h %08h", u_ahb.result_rdata[3],
                           u_ahb.result_rdata[4], u_ahb.result_rdata[8]));

        // a write of a read-only register pushes no configuration, so the access behind it does not wait for one
        u_ahb.clear();
        u_ahb.push(STATUS, 1'b1, 32'h0000_0004);
        u_ahb.push(tap_address(300), 1'b0, 32'h0);
        u_ahb.push(DETECTIONS, 1'b1, 32'h0000_0001);
        u_ahb.push(tap_address(301), 1'b0, 32'h0);
        u_ahb.push(ID, 1'b1, 32'h0000_0000);
        u_ahb.push(grid_address(6), 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b1, 32'h0000_0000);
        u_ahb.push(tap_address(302), 1'b1, loaded_taps[302]);
        u_ahb.run();
        for (int i = 0; i < u_ahb.count; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("transfer %0d between writes of read-only registers got ERROR", i));
        if (u_ahb.result_rdata[1] !== loaded_taps[300] || u_ahb.result_rdata[3] !== loaded_taps[301] || u_ahb.result_rdata[5] !== loaded_grid[6])
            fail($sformatf("memory reads between writes of read-only registers: %08h %08h %08h", u_ahb.result_rdata[1],
                           u_ahb.result_rdata[3], u_ahb.result_rdata[5]));
        check_memory_waits("memory accesses behind writes of read-only registers", longest);

        // unmapped addresses and sizes other than word
        unmapped = '{16'h0014, 16'h0018, 16'h0020, 16'h0024, 16'h0100, 16'h0104, 16'h1000, 16'h1FFC,
                     16'h3A00, 16'h3A04, 16'h3C00, 16'h4000, 16'h8000, 16'hA000, 16'hB800, 16'hFFFC};
        u_ahb.clear();
        for (int i = 0; i < 16; i++) begin
            u_ahb.push(unmapped[i], 1'b1, 32'h0000_0001);
            u_ahb.push(unmapped[i], 1'b0, 32'h0);
        end
        u_ahb.push(THRESHOLD, 1'b1, 32'h0000_0077, 3'b000);
        u_ahb.push(THRESHOLD, 1'b1, 32'h0000_0088, 3'b001);
        u_ahb.push(CTRL, 1'b1, 32'h0000_0001, 3'b011);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0, 3'b001);
        u_ahb.push(tap_address(7), 1'b1, 32'hDEAD_BEEF, 3'b000);
        u_ahb.push(tap_address(8), 1'b1, 32'hDEAD_BEEF, 3'b001);
        u_ahb.push(grid_address(3), 1'b1, 32'hDEAD_BEEF, 3'b011);
        u_ahb.push(tap_address(9), 1'b0, 32'h0, 3'b000);
        u_ahb.run();
        for (int i = 0; i < u_ahb.count; i++)
            if (!u_ahb.result_error[i])
                fail($sformatf("%s of 0x%04h with size %0d: OKAY, expected ERROR", u_ahb.command_write[i] ? "write" : "read ",
                               u_ahb.command_address[i], u_ahb.command_size[i]));
        reg_expect(THRESHOLD, 32'hFFFF, case_threshold, "THRESHOLD after refused writes");
        reg_expect(CTRL, 32'h1, 32'h0, "CTRL after refused writes");
        reg_expect(STATUS, 32'h5, 32'h0, "STATUS after refused writes");
        verify_memories("readback after refused writes");

        // memory access while a detection runs
        used_line = 8 * 10 + 3;
        used_entry = 0;
        for (int n = GRID_WORDS - 1; n >= 0; n--)
            if (loaded_grid[n][17:16] == 2'd1 || loaded_grid[n][17:16] == 2'd2)
                used_entry = n;
        reg_write(CTRL, 32'h1);
        enqueue(0);
        enqueue(1);
        enqueue(2);
        while (send_next < 1)
            @(posedge clk);
        status_wait(32'h1, 32'h1, 200, "BUSY during a detection");
        u_ahb.clear();
        u_ahb.push(tap_address(used_line), 1'b1, ~loaded_taps[used_line]);
        u_ahb.push(tap_address(used_line), 1'b0, 32'h0);
        u_ahb.push(grid_address(used_entry), 1'b1, {loaded_grid[used_entry][31:18], 2'd0, loaded_grid[used_entry][15:0]});
        u_ahb.push(grid_address(used_entry), 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 4; i++)
            if (!u_ahb.result_error[i])
                fail($sformatf("memory access to 0x%04h during a detection: OKAY, expected ERROR", u_ahb.command_address[i]));
        if (u_ahb.result_error[4] || !u_ahb.result_rdata[4][0])
            fail("engine not busy after the refused memory accesses; the test did not hit a detection");
        wait_drained("detections after refused memory accesses");
        reg_expect(tap_address(used_line), 32'hFFFF_FFFF, loaded_taps[used_line], "tap after refused write");
        reg_expect(grid_address(used_entry), 32'hFFFF_FFFF, loaded_grid[used_entry], "grid entry after refused write");

        // memory traffic while detections come with gaps: served reads are right, nothing changes
        input_stall = 2;
        for (int r = 0; r < 3; r++)
            for (int d = 0; d < case_detections; d++)
                enqueue(d);
        served = 0;
        refused = 0;
        start = clk_cycle;
        while (!drained()) begin
            u_ahb.clear();
            for (int i = 0; i < 16; i++) begin
                int word;
                word = $urandom_range(TAP_WORDS + GRID_WORDS - 1);
                if (word < TAP_WORDS)
                    u_ahb.push(tap_address(word), $urandom_range(1), loaded_taps[word]);
                else
                    u_ahb.push(grid_address(word - TAP_WORDS), $urandom_range(1), loaded_grid[word - TAP_WORDS]);
            end
            u_ahb.run();
            for (int i = 0; i < 16; i++) begin
                if (u_ahb.result_error[i]) begin
                    refused++;
                end else begin
                    served++;
                    if (!u_ahb.command_write[i] && u_ahb.result_rdata[i] !== u_ahb.command_wdata[i])
                        fail($sformatf("read of 0x%04h during traffic: %08h, expected %08h", u_ahb.command_address[i],
                                       u_ahb.result_rdata[i], u_ahb.command_wdata[i]));
                end
            end
        end
        $display("memory traffic during detections: %0d accesses served, %0d refused in %0d clk cycles", served, refused, clk_cycle - start);
        if (refused == 0)
            fail("no memory access met a running detection");
        verify_memories("readback after memory traffic");
        end_checks();
    endtask

    task automatic test_control();
        int beats;
        program_case(case_list[0]);
        if (case_detections < 4)
            fatal("the control test needs four detections");

        // disabled: two packets fill both halves, then the input stops
        beats = beats_accepted;
        enqueue(0);
        enqueue(1, KIND_NORMAL, 0, 1'b1);
        enqueue(2);
        enqueue(3);
        wait_clk(4000);
        if (beats_accepted != beats + 96)
            fail($sformatf("ENABLE 0: %0d beats accepted, expected 96", beats_accepted - beats));
        if (pk_valid_seen)
            fail("ENABLE 0: a packet came out");
        reg_expect(STATUS, 32'h1, 32'h0, "BUSY with ENABLE 0");

        // threshold written during a detection applies to the next one
        reg_write(CTRL, 32'h1);
        status_wait(32'h1, 32'h1, 100, "BUSY after enabling");
        reg_write(THRESHOLD, 32'h0000_FFFF);
        wait_packets(packets_done + 1, "first packet after enabling", 6000);
        wait_clk(400);
        reg_write(THRESHOLD, {16'h0, case_threshold});
        wait_packets(packets_done + 1, "packet at threshold FFFF", 6000);

        // disabled during a detection: it finishes, the next waits
        wait_clk(400);
        reg_write(CTRL, 32'h0);
        wait_packets(packets_done + 1, "packet of the detection running when disabled", 6000);
        beats = beats_accepted;
        enqueue(4);
        enqueue(5);
        wait_clk(5000);
        if (expect_next != 3 || packet_open)
            fail($sformatf("ENABLE 0 during a detection: %0d packets out, expected 3", expect_next));
        if (beats_accepted != beats + 48)
            fail($sformatf("ENABLE 0 with one half full: %0d beats accepted, expected 48", beats_accepted - beats));
        reg_write(CTRL, 32'h1);
        wait_drained("detections after enabling again");
        end_checks();
    endtask

    task automatic test_compute_reset();
        logic [31:0] data;
        logic seen;
        int line;
        int drops;
        int partial;
        longint limit;
        program_case(case_list[0]);
        if (case_detections < 8)
            fatal("the compute reset test needs eight detections");
        reg_write(CTRL, 32'h1);
        line = 8 * 10 + 3;

        // short pulse with a packet waiting at the output
        for (int d = 0; d < 5; d++)
            enqueue(d);
        wait_packets(1, "first packet");
        sink_mode = SINK_STOP;
        while (sampled_pk_tvalid !== 1'b1)
            @(posedge clk);
        wait_clk(150);
        drops = reset_drops;
        reset_low_cycles = 3;
        while (reset_drops == drops)
            @(negedge clk);
        for (int d = 5; d < 8; d++)
            enqueue(d);
        enqueue(1);
        enqueue(2);
        while (reset_low_cycles > 0 || !rst_n)
            @(negedge clk);
        seen = 1'b0;
        for (int i = 0; i < 20 && !seen; i++) begin
            reg_read(STATUS, data);
            seen = data[1];
        end
        if (!seen)
            fail("STATUS.COMPUTE_RESET not seen after a three-cycle compute reset");
        status_wait(32'h2, 32'h0, 100, "COMPUTE_RESET clearing");
        sink_mode = SINK_ALWAYS;
        wait_drained("detections after the short compute reset");

        // long reset with a packet partly received and memory accesses inside it
        sink_mode = SINK_STOP;
        enqueue(3);
        enqueue(4);
        enqueue(0);
        partial = send_count - 1;
        limit = clk_cycle + 10000;
        while (!(send_next == partial && drive_active && drive_beat >= 20) && clk_cycle < limit)
            @(negedge clk);
        if (clk_cycle >= limit)
            fail("the third detection before the long reset never got half way");
        drops = reset_drops;
        reset_hold = 1'b1;
        while (reset_drops == drops)
            @(negedge clk);
        input_hold = 1'b1;
        enqueue(5);
        enqueue(6);
        enqueue(3);
        status_wait(32'h2, 32'h2, 30, "COMPUTE_RESET during a held compute reset");
        reg_read(tap_address(line), data, 1'b1);
        reg_write(tap_address(line), ~loaded_taps[line], 1'b1);
        reset_hold = 1'b0;
        status_wait(32'h2, 32'h0, 100, "COMPUTE_RESET clearing after the long reset");
        sink_mode = SINK_RANDOM;
        wait_hclk(20);
        reg_expect(tap_address(line), 32'hFFFF_FFFF, loaded_taps[line], "tap after a write during the compute reset");
        reg_expect(CTRL, 32'h1, 32'h1, "CTRL kept through compute resets");
        reg_expect(THRESHOLD, 32'hFFFF, case_threshold, "THRESHOLD kept through compute resets");
        input_hold = 1'b0;
        wait_drained("detections after the long compute reset");

        // pulses while a memory write waits, alone or behind the configuration push of a
        // THRESHOLD write; a write answered OKAY must be done, one answered ERROR may be
        for (int trial = 0; trial < 8; trial++) begin
            int word;
            logic behind;
            logic error;
            logic [31:0] value;
            string place;
            word = line + trial;
            behind = (trial >= 4);
            place = "alone";
            if (behind)
                place = "behind a push";
            value = ~loaded_taps[word];
            fork
                begin
                    u_ahb.clear();
                    if (behind)
                        u_ahb.push(THRESHOLD, 1'b1, {16'h0, case_threshold});
                    u_ahb.push(tap_address(word), 1'b1, value);
                    u_ahb.run();
                    if (behind && u_ahb.result_error[0])
                        fail("THRESHOLD write next to a compute reset got ERROR");
                    error = u_ahb.result_error[u_ahb.count - 1];
                    $display("memory write %s with a compute reset %0d hclk cycles after its start: %s", place, 1 + 2 * (trial % 4),
                             response_name(error));
                end
                begin
                    wait_hclk(1 + 2 * (trial % 4));
                    reset_low_cycles = 3;
                end
            join
            while (reset_low_cycles > 0 || !rst_n)
                @(negedge clk);
            status_wait(32'h2, 32'h0, 100, "COMPUTE_RESET clearing after a reset during a memory access");
            reg_read(tap_address(word), data);
            if (!error && data !== value)
                fail($sformatf("tap write answered OKAY next to a compute reset: reads %08h, expected %08h", data, value));
            if (error && data !== value && data !== loaded_taps[word])
                fail($sformatf("tap write answered ERROR next to a compute reset: reads %08h, expected %08h or %08h", data,
                               loaded_taps[word], value));
            reg_write(tap_address(word), loaded_taps[word]);
        end
        enqueue(7);
        wait_drained("detection after resets during memory accesses");
        end_checks();
    endtask

    task automatic test_fabric_reset();
        int detections [0:2];
        program_case(case_list[0]);
        if (case_detections < 6)
            fatal("the fabric reset test needs six detections");

        // Detections 2, 3 and 5 run with the default threshold after the reset, so their peaks
        // must all lie above it.
        detections = '{2, 3, 5};
        foreach (detections[i])
            for (int b = 0; b < count_words[detections[i]]; b++)
                if (out_words[out_first[detections[i]] + b][56] || out_words[out_first[detections[i]] + b][15:0] <= 16'h0100)
                    fatal($sformatf("case %s: detection %0d has a peak at or below the default threshold", case_name, detections[i]));

        // a threshold that no peak reaches, so detections 0 and 1 give the EMPTY beat
        reg_write(THRESHOLD, 32'h0000_FFFF);
        reg_write(CTRL, 32'h1);
        enqueue(0, KIND_NORMAL, 0, 1'b1);
        enqueue(1, KIND_NORMAL, 0, 1'b1);
        enqueue(2);
        enqueue(3);
        wait_packets(1, "first packet");
        wait_clk(300);
        status_wait(32'h1, 32'h1, 10, "BUSY before the fabric reset");

        // pulse, then an access in the first cycle after it
        u_ahb.fabric_reset(4);
        packets_since_fabric_reset = 0;
        u_ahb.clear();
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(ID, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 4; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("read of 0x%04h right after the fabric reset got ERROR", u_ahb.command_address[i]));
        if (u_ahb.result_rdata[0][0] !== 1'b0 || u_ahb.result_rdata[1][15:0] !== 16'h0100 || u_ahb.result_rdata[2][15:0] !== 16'h0
            || u_ahb.result_rdata[3] !== id_value)
            fail($sformatf("registers after the fabric reset: CTRL %08h THRESHOLD %08h DETECTIONS %08h ID %08h",
                           u_ahb.result_rdata[0], u_ahb.result_rdata[1], u_ahb.result_rdata[2], u_ahb.result_rdata[3]));

        // the running detection finishes, the buffered ones wait and the engine goes idle
        wait_packets(2, "packet of the detection running at the fabric reset", 6000);
        status_wait(32'h1, 32'h0, 20, "BUSY after the detection running at the fabric reset");
        enqueue(5);
        wait_clk(5000);
        if (packets_done != 2 || packet_open)
            fail($sformatf("after the fabric reset %0d packets came out, expected 2", packets_done));
        if (beats_accepted != 4 * 48)
            fail($sformatf("after the fabric reset %0d beats accepted, expected %0d", beats_accepted, 4 * 48));
        reg_expect(STATUS, 32'h1, 32'h0, "BUSY with ENABLE 0 after the fabric reset");

        // only ENABLE is written, so the buffered detections take the default threshold
        reg_write(CTRL, 32'h1);
        wait_drained("detections kept through the fabric reset");
        end_checks();

        // fabric reset while a memory write waits; the value is the same, so either outcome is right
        for (int delay = 1; delay < 15; delay += 3) begin
            fork
                begin
                    logic error;
                    u_ahb.write(tap_address(200 + delay), loaded_taps[200 + delay], error);
                    $display("memory write with a fabric reset %0d hclk cycles after its start: %s", delay,
                             u_ahb.abandoned ? "cut short" : response_name(error));
                end
                begin
                    wait_hclk(delay);
                    u_ahb.fabric_reset(2);
                end
            join
            packets_since_fabric_reset = 0;
            reg_expect(tap_address(200 + delay), 32'hFFFF_FFFF, loaded_taps[200 + delay], "tap read after a fabric reset during a write");
        end
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        enqueue(4);
        wait_drained("detection after fabric resets during memory accesses");
        end_checks();
    endtask

    task automatic test_soak();
        logic [31:0] data;
        logic done;
        int last_count;
        int action;
        int accesses;
        program_case(case_list[0]);
        reg_write(CTRL, 32'h1);
        for (int r = 0; r < repeat_count; r++)
            for (int d = 0; d < case_detections; d++)
                enqueue(d);
        done = 1'b0;
        last_count = 0;
        accesses = 0;
        fork
            begin
                wait_drained("soak");
                done = 1'b1;
            end
            begin
                while (!done) begin
                    action = $urandom_range(7);
                    accesses++;
                    case (action)
                        0: reg_expect(ID, 32'hFFFF_FFFF, id_value, "ID during traffic");
                        1: reg_expect(THRESHOLD, 32'hFFFF, case_threshold, "THRESHOLD during traffic");
                        2: reg_write(THRESHOLD, {16'h0, case_threshold});
                        3: begin
                            reg_read(DETECTIONS, data);
                            if (data[15:0] < last_count || data[15:0] > packets_started)
                                fail($sformatf("DETECTIONS reads %0d, previous %0d, packets started %0d", data[15:0], last_count, packets_started));
                            last_count = data[15:0];
                        end
                        4: reg_expect(STATUS, 32'h6, 32'h0, "STATUS during traffic");
                        5: begin
                            reg_write(CTRL, 32'h0);
                            wait_clk($urandom_range(3000));
                            reg_write(CTRL, 32'h1);
                        end
                        6: begin
                            int word;
                            logic error;
                            word = $urandom_range(TAP_WORDS - 1);
                            u_ahb.read(tap_address(word), data, error);
                            if (!error && data !== loaded_taps[word])
                                fail($sformatf("tap read during traffic: %08h, expected %08h", data, loaded_taps[word]));
                        end
                        default: reg_write(STATUS, 32'h4);
                    endcase
                    wait_hclk($urandom_range(60));
                end
            end
        join
        $display("soak: %0d register and memory accesses during %0d packets", accesses, packets_done);
        end_checks();
    endtask

    // MAIN
    initial begin
        string cases;
        int start;
        int value;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "stream";
        if (!$value$plusargs("case=%s", cases))
            cases = "random";
        if ($value$plusargs("stall_in=%d", value))
            input_stall = value;
        if ($value$plusargs("repeat=%d", value))
            repeat_count = value;
        start = 0;
        for (int i = 0; i <= cases.len(); i++) begin
            if (i == cases.len() || cases.getc(i) == ",") begin
                if (i > start && case_count < MAX_CASES) begin
                    case_list[case_count] = cases.substr(start, i - 1);
                    case_count++;
                end
                start = i + 1;
            end
        end
        $display("test %s, cases %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, cases, clk_period_ns, hclk_period_ns);

        startup();
        if ($value$plusargs("stall_out=%d", value))
            sink_mode = value;
        case (test_name)
            "workload": test_workload();
            "stream": test_stream();
            "malformed": test_malformed();
            "ahb": test_ahb();
            "control": test_control();
            "compute_reset": test_compute_reset();
            "fabric_reset": test_fabric_reset();
            "soak": test_soak();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
