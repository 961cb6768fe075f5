`timescale 1ns/1ps

module cobija_bf_tb;

    localparam int MAX_DETECTIONS = 64;
    localparam int MAX_OUT_BEATS = 4 * MAX_DETECTIONS;
    localparam int MAX_SENDS = 512;
    localparam int MAX_CASES = 16;
    localparam int TAP_WORDS = 1536;
    localparam int GRID_WORDS = 128;
    localparam int DETECTION_LIMIT = 2200;
    localparam int LATENCY_MIN = 1600;         // last input beat to pk_tvalid, fixed phases alone

    localparam logic [15:0] CTRL = 16'h0000;
    localparam logic [15:0] THRESHOLD = 16'h0004;
    localparam logic [15:0] STATUS = 16'h0008;
    localparam logic [15:0] DETECTIONS = 16'h000C;
    localparam logic [15:0] ID = 16'h0010;
    localparam logic [15:0] TAPS = 16'h2000;
    localparam logic [15:0] GRID = 16'h3800;
    localparam logic [63:0] EMPTY_BEAT = 64'h0100_0000_0000_0000;
    localparam int CLIPPED_BIT = 57;
    string        case_root = "build/eco/src/tests/cases/";     // from the project root; +case_root= for others

    localparam int KIND_NORMAL = 0;
    localparam int KIND_SHORT = 1;
    localparam int KIND_LONG = 2;

    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_SLOW = 2;
    localparam int SINK_STOP = 3;
    localparam int SINK_SEEDED = 4;

    localparam int RESULT_PENDING = 0;
    localparam int RESULT_PACKET = 1;
    localparam int RESULT_DROPPED = 2;
    localparam int RESULT_CUT = 3;
    localparam int RESULT_CANCELLED = 4;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic clk_sample = 1'b0;
    logic hclk_sample = 1'b0;
    logic rst_n = 1'b0;
    wire  hresetn;
    real  clk_period_ns = 0.943;
    real  hclk_period_ns = 2.0;
    int   clk_period_ps = 943;
    int   hclk_period_ps = 2000;
    localparam int HCLK_OFFSET_PS = 300;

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

    // ID: the block code, a revision field in bits 11:8 that a metal change can set, and LANES.
    // The bench cannot override the design's LANES, so it is 5 in every run.
    localparam int LANES = 5;
    int          id_revision = 0;
    logic [31:0] id_value = {16'hCB0F, 4'h0, 4'h0, 8'(LANES)};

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
        clk_period_ps = period_ps;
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
        hclk_period_ps = period_ps;
        #(HCLK_OFFSET_PS / 1000.0);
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

    // EDGE RECORDS
    // Counted at the sample pulse, so a process woken by the edge itself sees its own number.
    // The clocks run from fixed delays, so edge n of each lies at a known time.
    longint clk_edges = 0;
    longint hclk_edges = 0;

    always @(posedge clk_sample)
        clk_edges++;

    always @(posedge hclk_sample)
        hclk_edges++;

    function automatic longint clk_edge_time(input longint edge_number);
        return (clk_period_ps - clk_period_ps / 2) + (edge_number - 1) * clk_period_ps;
    endfunction

    function automatic longint hclk_edge_time(input longint edge_number);
        return HCLK_OFFSET_PS + (hclk_period_ps - hclk_period_ps / 2) + (edge_number - 1) * hclk_period_ps;
    endfunction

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
    int     reset_low_cycles = 0;
    logic   reset_hold = 1'b1;
    int     reset_drops = 0;
    longint reset_act_edge = 0;        // first edge at which the synchronized reset acts
    int     reset_act_length = 3;
    longint reset_release_edge = 0;    // first edge that sampled rst_n high again
    logic   ready_after_reset = 1'b1;

    // SEEDED RANDOM STREAMS
    // xorshift32, kept apart from the simulator's own random numbers
    int          seed = 1;
    logic [31:0] test_random_state = 32'h1;
    logic [31:0] sink_random_state = 32'h2;

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int test_draw(input int range);
        test_random_state = xorshift(test_random_state);
        return int'(test_random_state % range);
    endfunction

    function automatic int sink_draw(input int range);
        sink_random_state = xorshift(sink_random_state);
        return int'(sink_random_state % range);
    endfunction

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
    longint       latency [0:MAX_DETECTIONS-1];   // last input beat to pk_tvalid, from an idle engine
    int           readback_part = 0;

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
        folder = {case_root, name, "/"};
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
                    || out_words[out_first[d] + b][80] != (b == count_words[d] - 1)
                    || out_words[out_first[d] + b][CLIPPED_BIT] != out_words[out_first[d]][CLIPPED_BIT])
                    fatal($sformatf("case %s: out.hex line %0d unreadable or inconsistent", name, out_first[d] + b));
        $display("case %s: threshold %0d, %0d detections, %0d output beats", name, case_threshold, case_detections, case_beats);
    endtask

    // INPUT DRIVER
    // One entry a detection: kind, parameter (short: beats sent, long: extra beats), and
    // whether its packet is expected to be the EMPTY beat.
    int   send_result [0:MAX_SENDS-1];
    int   send_beats_seen [0:MAX_SENDS-1];
    logic send_clipped_seen [0:MAX_SENDS-1];
    logic send_mismatch [0:MAX_SENDS-1];
    longint send_valid_cycle [0:MAX_SENDS-1];   // clk cycle at which pk_tvalid rose for its packet
    longint send_reset_cycle [0:MAX_SENDS-1];
    longint send_end_cycle [0:MAX_SENDS-1];     // clk cycle of its last beat out
    logic report_sends = 1'b0;
    int   send_detection [0:MAX_SENDS-1];
    int   send_kind [0:MAX_SENDS-1];
    int   send_parameter [0:MAX_SENDS-1];
    logic send_empty [0:MAX_SENDS-1];
    int   send_count = 0;
    int   send_next = 0;
    longint send_done_cycle [0:MAX_SENDS-1];   // clk cycle of the last beat taken

    logic drive_active = 1'b0;
    int   drive_beat = 0;
    int   drive_length = 0;
    int   drive_gap = 0;
    int   input_stall = 0;
    logic input_hold = 1'b0;
    logic previous_det_tready = 1'b0;
    logic previous_det_accept = 1'b0;
    logic ready_rule_reported = 1'b0;
    int   drives_started = 0;
    int   hold_entry = -1;              // this entry's held beat waits for hold_until
    int   hold_beat = -1;               // the beat held, -1 for the last
    longint held_beat_edge = 0;         // clk edge at which the held beat was taken
    longint hold_until = 0;

    function automatic logic beat_held();
        return drive_active && send_next == hold_entry && drive_beat == ((hold_beat < 0) ? drive_length - 1 : hold_beat);
    endfunction

    task automatic enqueue(input int detection, input int kind = KIND_NORMAL, input int parameter_value = 0,
                           input logic empty = 1'b0);
        if (send_count >= MAX_SENDS)
            fatal("send list full");
        send_detection[send_count] = detection % case_detections;
        send_kind[send_count] = kind;
        send_parameter[send_count] = parameter_value;
        send_empty[send_count] = empty;
        send_result[send_count] = RESULT_PENDING;
        send_beats_seen[send_count] = 0;
        send_mismatch[send_count] = 1'b0;
        send_valid_cycle[send_count] = 0;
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
    int     expect_send [0:MAX_SENDS-1];
    longint expect_done [0:MAX_SENDS-1];   // clk cycle of its last input beat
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
    int     packets_in_fabric_window = 0;  // ended while a fabric reset was in progress
    int     fabric_window_left = 0;        // hclk edges left of that window
    longint packet_start [0:MAX_SENDS-1];
    int     packets_started = 0;
    int     sink_mode = SINK_STOP;
    int     sink_stall = 0;
    int     sink_beats = 0;                // beats the stopped sink still takes
    longint sink_open_edge = 0;            // the stopped sink takes every beat from this edge on
    logic   pk_valid_before = 1'b0;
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
        string clipped;
        clipped = beat[CLIPPED_BIT] ? " CLIPPED" : "";
        if (beat[56])
            return $sformatf("%016h (EMPTY%s)", beat, clipped);
        return $sformatf("%016h (m=%0d az=%0d el=%0d az_off=%0d el_off=%0d rank=%0d%s)", beat, beat[15:0], beat[21:16],
                         beat[27:24], $signed(beat[39:32]), $signed(beat[47:40]), beat[49:48], clipped);
    endfunction

    // CLIPPED belongs to the detection, so a forced EMPTY beat keeps it
    function automatic logic detection_clipped(input int detection);
        logic [83:0] word;
        word = out_words[out_first[detection]];
        return word[CLIPPED_BIT];
    endfunction

    function automatic int find_detection(input logic [15:0] tuser);
        for (int d = 0; d < case_detections; d++)
            if (detection_tuser[d] == tuser)
                return d;
        return -1;
    endfunction

    function automatic string expectation(input int entry);
        int detection;
        logic [83:0] word;
        detection = send_detection[entry];
        word = out_words[out_first[detection]];
        if (send_empty[entry])
            return $sformatf("%s detection %0d TUSER %04h: EMPTY beat, CLIPPED %0b", case_name, detection,
                             detection_tuser[detection], detection_clipped(detection));
        return $sformatf("%s detection %0d TUSER %04h: %0d beats, CLIPPED %0b, beat 0 %016h", case_name, detection,
                         detection_tuser[detection], count_words[detection], detection_clipped(detection), word[63:0]);
    endfunction

    task automatic report_send(input int entry);
        string seen;
        string verdict;
        if (!report_sends)
            return;
        verdict = "match";
        if (send_mismatch[entry])
            verdict = "MISMATCH";
        case (send_result[entry])
            RESULT_PACKET: seen = $sformatf("expected that packet, seen %0d beats, CLIPPED %0b, %s, last beat at clk cycle %0d",
                                            send_beats_seen[entry], send_clipped_seen[entry], verdict, send_end_cycle[entry]);
            RESULT_DROPPED: seen = $sformatf("expected dropped (in flight at the compute reset of clk cycle %0d), seen no beat",
                                             send_reset_cycle[entry]);
            RESULT_CUT: seen = $sformatf("expected dropped (its packet was offered before the compute reset of clk cycle %0d), seen %0d beats (%s), then none",
                                         send_reset_cycle[entry], send_beats_seen[entry], verdict);
            default: seen = $sformatf("not sent (compute reset of clk cycle %0d came first)", send_reset_cycle[entry]);
        endcase
        $display("entry %0d, %s: %s", entry, expectation(entry), seen);
    endtask

    // Called at the second edge that samples rst_n low, the last edge before the synchronized
    // reset acts, so beats taken at the first two edges still count.
    task automatic drop_pending();
        int count;
        int first;
        count = 0;
        for (int i = expect_next; i < expect_count; i++) begin
            dropped[expect_detection[i]] = 1'b1;
            send_result[expect_send[i]] = (i == expect_next && packet_open) ? RESULT_CUT : RESULT_DROPPED;
            send_reset_cycle[expect_send[i]] = clk_cycle - 1;
            report_send(expect_send[i]);
            count++;
        end
        if (packet_open)
            $display("compute reset cuts the packet of detection %0d after %0d beats", packet_detection, expect_beat);
        first = send_next;
        if (drive_active) begin
            send_result[send_next] = RESULT_DROPPED;
            send_reset_cycle[send_next] = clk_cycle - 1;
            report_send(send_next);
            first++;
            count++;
        end
        for (int i = first; i < send_count; i++) begin
            send_result[i] = RESULT_CANCELLED;
            send_reset_cycle[i] = clk_cycle - 1;
            report_send(i);
        end
        expect_next = expect_count;
        expect_beat = 0;
        packet_open = 1'b0;
        drive_active = 1'b0;
        send_next = send_count;
        dropped_pending = 1'b1;
        reset_drops++;
        hold_memory_accesses();
        if (count > 0)
            $display("compute reset first sampled at clk cycle %0d drops %0d detections", clk_cycle - 1, count);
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
            send_beats_seen[expect_send[expect_next]]++;
            send_clipped_seen[expect_send[expect_next]] = sampled_pk_tdata[CLIPPED_BIT];
        end

        if (!packet_rogue) begin
            if (packet_empty) begin
                expected_data = EMPTY_BEAT;
                expected_data[CLIPPED_BIT] = detection_clipped(packet_detection);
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
                if (sampled_pk_tdata !== expected_data || sampled_pk_tlast !== expected_last)
                    send_mismatch[expect_send[expect_next]] = 1'b1;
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
                send_result[expect_send[expect_next]] = RESULT_PACKET;
                send_end_cycle[expect_send[expect_next]] = clk_cycle;
                report_send(expect_send[expect_next]);
                expect_next++;
                packets_done++;
                if (fabric_window_left > 0)
                    packets_in_fabric_window++;
                else
                    packets_since_fabric_reset++;
                if (dropped_pending) begin
                    foreach (dropped[d])
                        dropped[d] = 1'b0;
                    dropped_pending = 1'b0;
                end
            end
        end
    endtask

    // MEMORY ACCESSES
    // Each memory model counts the reads and writes at its ports, and the bench splits them by
    // detection. A detection's window opens at its first channel-buffer read and closes when its
    // pk_tvalid rises, or earlier at the next detection's first read. Its memory phases end with
    // the search, before the next start and before refine, and the engine serves an AHB memory
    // access only while idle, so between windows only the fabric reaches the tap memories.
    localparam int TAPMEM0 = 2;
    localparam int SPEC0 = 6;
    localparam int SPEC1 = 7;

    // Accesses of one detection at five lanes, from the plan's data path and schedule
    localparam int LOAD_WRITES = 96;
    localparam int CALIBRATION_READS = 303;
    localparam int TAP_READS_0_1 = 228;
    localparam int TAP_READS_2_3 = 220;
    localparam int S0_READS = 384;
    localparam int S0_WRITES = 384;
    localparam int S1_READS = 416;        // and the interpolation's, which the grid map sets
    localparam int S1_WRITES = 432;

    localparam int MEMORIES = sram_model_state::MEMORIES;

    longint access_reads [0:MEMORIES-1] = '{default: 0};      // taken at the sample pulse
    longint access_writes [0:MEMORIES-1] = '{default: 0};
    longint access_unknown [0:MEMORIES-1] = '{default: 0};
    longint counted_reads [0:MEMORIES-1] = '{default: 0};
    longint counted_writes [0:MEMORIES-1] = '{default: 0};
    longint counted_unknown [0:MEMORIES-1] = '{default: 0};

    logic   access_held = 1'b1;           // the compute side is in reset, nothing is judged
    int     release_delay = 0;
    logic   window_open = 1'b0;
    int     window_half = 0;
    int     window_entry = 0;
    longint window_reads [0:MEMORIES-1] = '{default: 0};
    longint window_writes [0:MEMORIES-1] = '{default: 0};
    int     next_window_half = 0;
    int     next_window_entry = 0;
    int     windows_checked = 0;
    int     windows_dropped = 0;
    longint load_writes [0:1] = '{default: 0};
    int     short_writes = 0;             // writes of short packets, which the next packet's half takes
    int     expect_load_writes [0:MAX_SENDS-1];
    int     compute_releases = 0;
    int     fabric_resets = 0;
    logic   fabric_up = 1'b0;

    // tap memory accesses between windows, and those that the fabric's transfers account for
    longint between_reads [0:3] = '{default: 0};
    longint between_writes [0:3] = '{default: 0};
    longint served_reads [0:3] = '{default: 0};
    longint served_writes [0:3] = '{default: 0};
    longint unsure_reads [0:3] = '{default: 0};
    longint unsure_writes [0:3] = '{default: 0};
    int     ended_seen = 0;

    always @(posedge hclk) begin
        if (hresetn === 1'b1) begin
            fabric_up = 1'b1;
        end else if (fabric_up) begin
            fabric_resets++;
            fabric_up = 1'b0;
        end
    end

    // A channel of 192 or more reads as zero and needs no read.
    function automatic int interpolation_reads();
        int reads;
        reads = 0;
        for (int n = 0; n < GRID_WORDS; n++) begin
            if ((loaded_grid[n][17:16] == 2'd1 || loaded_grid[n][17:16] == 2'd2) && loaded_grid[n][7:0] < 8'd192)
                reads++;
            if (loaded_grid[n][17:16] == 2'd2 && loaded_grid[n][15:8] < 8'd192)
                reads++;
        end
        return reads;
    endfunction

    function automatic longint expected_reads(input int memory, input int half);
        case (memory)
            0, 1: return (memory == half) ? CALIBRATION_READS : 0;
            2, 3: return TAP_READS_0_1;
            4, 5: return TAP_READS_2_3;
            SPEC0: return S0_READS;
            default: return S1_READS + interpolation_reads();
        endcase
    endfunction

    function automatic longint expected_writes(input int memory);
        case (memory)
            SPEC0: return S0_WRITES;
            SPEC1: return S1_WRITES;
            default: return 0;
        endcase
    endfunction

    // Tap memory of a word transfer in the tap or grid space, else -1.
    function automatic int fabric_memory(input logic [15:0] address, input logic [2:0] size);
        int channel;
        if (size != 3'b010 || address[1:0] != 2'b00)
            return -1;
        if (address >= GRID && address < GRID + 16'(4 * GRID_WORDS))
            return int'(address - GRID) / 4 % 4;
        if (address >= TAPS && address < TAPS + 16'(4 * TAP_WORDS)) begin
            channel = int'(address - TAPS) / 32;
            return (channel % LANES < 4) ? channel % LANES : channel / LANES % 4;
        end
        return -1;
    endfunction

    // Served transfers are certain, a read as one read and a write as a read and a write. One
    // answered ERROR or cut short may have been done when a reset was near.
    task automatic take_ended_transfers();
        int index;
        int memory;
        while (ended_seen < u_ahb.ended_count) begin
            index = ended_seen % u_ahb.ENDED_RING;
            memory = fabric_memory(u_ahb.ended_address[index], u_ahb.ended_size[index]);
            if (memory >= 0 && !u_ahb.ended_error[index]) begin
                served_reads[memory]++;
                if (u_ahb.ended_write[index])
                    served_writes[memory]++;
            end else if (memory >= 0) begin
                unsure_reads[memory]++;
                if (u_ahb.ended_write[index])
                    unsure_writes[memory]++;
            end
            ended_seen++;
        end
    endtask

    function automatic string window_name();
        if (window_entry >= expect_count)
            return $sformatf("detection window %0d (no detection loaded)", window_entry);
        return $sformatf("%s detection %0d (TUSER %04h)", case_name, expect_detection[window_entry],
                         detection_tuser[expect_detection[window_entry]]);
    endfunction

    task automatic open_window(input int half);
        if (half != next_window_half)
            fail($sformatf("channel-buffer half %0d read first, expected half %0d", half, next_window_half));
        window_open = 1'b1;
        window_half = half;
        window_entry = next_window_entry;
        next_window_entry++;
        next_window_half = 1 - half;
        if (window_entry >= expect_count)
            fail($sformatf("channel-buffer half %0d read with no detection loaded", half));
        else if (load_writes[half] != expect_load_writes[window_entry])
            fail($sformatf("%s: channel-buffer half %0d written %0d times, expected %0d", window_name(), half,
                           load_writes[half], expect_load_writes[window_entry]));
        load_writes[half] = 0;
        foreach (window_reads[i]) begin
            window_reads[i] = 0;
            window_writes[i] = 0;
        end
    endtask

    task automatic close_window();
        string found;
        string counts;
        found = "";
        counts = "";
        for (int i = 0; i < MEMORIES; i++) begin
            counts = {counts, $sformatf(" %s %0d/%0d", sram_model_state::memory_name(i), window_reads[i], window_writes[i])};
            if (window_reads[i] != expected_reads(i, window_half))
                found = {found, $sformatf(" %s %0d reads, expected %0d;", sram_model_state::memory_name(i), window_reads[i],
                                          expected_reads(i, window_half))};
            // channel-buffer writes belong to the loads, which are checked when their half is read
            if (i >= TAPMEM0 && window_writes[i] != expected_writes(i))
                found = {found, $sformatf(" %s %0d writes, expected %0d;", sram_model_state::memory_name(i), window_writes[i],
                                          expected_writes(i))};
        end
        $display("memory accesses of %s, half %0d, reads/writes:%s", window_name(), window_half, counts);
        if (found != "")
            fail($sformatf("memory accesses of %s:%s", window_name(), found));
        windows_checked++;
        window_open = 1'b0;
    endtask

    // Called at each falling clk edge with the counts of the rising edge just passed.
    task automatic count_memory_accesses();
        longint reads [0:MEMORIES-1];
        longint writes [0:MEMORIES-1];
        longint unknown;
        int half;
        unknown = 0;
        for (int i = 0; i < MEMORIES; i++) begin
            reads[i] = access_reads[i] - counted_reads[i];
            writes[i] = access_writes[i] - counted_writes[i];
            unknown += access_unknown[i] - counted_unknown[i];
            counted_reads[i] = access_reads[i];
            counted_writes[i] = access_writes[i];
            counted_unknown[i] = access_unknown[i];
        end
        take_ended_transfers();
        if (access_held) begin
            if (release_delay > 0) begin
                release_delay--;
                if (release_delay == 0)
                    release_memory_accesses();
            end
            return;
        end

        if (unknown != 0)
            fail($sformatf("%0d memory edges with ce_in or we_in unknown", unknown));
        load_writes[0] += writes[0];
        load_writes[1] += writes[1];

        // a read of the other channel-buffer half starts the next detection
        if (reads[0] != 0 && reads[1] != 0)
            fail("both channel-buffer halves read at one edge");
        half = (reads[0] != 0) ? 0 : (reads[1] != 0) ? 1 : -1;
        if (half >= 0 && (!window_open || half != window_half)) begin
            if (window_open)
                close_window();
            open_window(half);
        end

        if (window_open) begin
            for (int i = 0; i < MEMORIES; i++) begin
                window_reads[i] += reads[i];
                window_writes[i] += writes[i];
            end
        end else begin
            if (reads[SPEC0] != 0 || writes[SPEC0] != 0 || reads[SPEC1] != 0 || writes[SPEC1] != 0)
                fail("spectrum memory accessed with no detection running");
            for (int m = 0; m < 4; m++) begin
                between_reads[m] += reads[TAPMEM0 + m];
                between_writes[m] += writes[TAPMEM0 + m];
            end
        end

        if (window_open && sampled_pk_tvalid === 1'b1 && !pk_valid_before && window_entry == expect_next)
            close_window();
    endtask

    // From the second edge that samples rst_n low, with the detections in flight dropped
    task automatic hold_memory_accesses();
        if (window_open && !access_held)
            windows_dropped++;
        window_open = 1'b0;
        access_held = 1'b1;
    endtask

    // The synchronized reset acts at the edge after the hold begins, where the enables set before
    // it still give an access, so the counts resume only after the first edge that samples rst_n
    // high again, with the engine idle and both halves empty.
    task automatic release_memory_accesses();
        access_held = 1'b0;
        window_open = 1'b0;
        next_window_half = 0;
        next_window_entry = expect_count;
        load_writes[0] = 0;
        load_writes[1] = 0;
        short_writes = 0;
        compute_releases++;
    endtask

    // A reset can cut a transfer on either side of the request channel. After a fabric reset the
    // tap memory accesses between windows are only bounded by the served and the unsure
    // transfers, and after a compute reset, which holds the counts for a while, they are not
    // compared.
    task automatic memory_final_checks();
        string comparison;
        longint lower_reads;
        longint lower_writes;
        if (window_open)
            fail($sformatf("memory window of %s still open at the end", window_name()));
        if (!access_held && load_writes[0] + load_writes[1] != short_writes)
            fail($sformatf("channel-buffer writes left at the end: %0d and %0d, expected %0d in all", load_writes[0],
                           load_writes[1], short_writes));
        comparison = (compute_releases > 1) ? "not compared after a compute reset"
                     : (fabric_resets > 0) ? "bounded after a fabric reset" : "exact";
        for (int m = 0; m < 4; m++) begin
            lower_reads = served_reads[m];
            lower_writes = served_writes[m];
            $display("tap memory %0d between detections: %0d reads, %0d writes; served transfers give %0d and %0d, unsure ones up to %0d and %0d more (%s)",
                     m, between_reads[m], between_writes[m], lower_reads, lower_writes, unsure_reads[m], unsure_writes[m], comparison);
            if (compute_releases > 1)
                continue;
            if (fabric_resets == 0 && (between_reads[m] != lower_reads || between_writes[m] != lower_writes))
                fail($sformatf("tap memory %0d between detections: %0d reads and %0d writes, the fabric's transfers give %0d and %0d",
                               m, between_reads[m], between_writes[m], lower_reads, lower_writes));
            if (fabric_resets > 0 && (between_reads[m] < lower_reads || between_writes[m] < lower_writes
                || between_reads[m] > lower_reads + unsure_reads[m]
                || between_writes[m] > lower_writes + unsure_writes[m]))
                fail($sformatf("tap memory %0d between detections: %0d reads and %0d writes, outside %0d..%0d and %0d..%0d",
                               m, between_reads[m], between_writes[m], lower_reads, lower_reads + unsure_reads[m],
                               lower_writes, lower_writes + unsure_writes[m]));
        end
        $display("memory accesses: %0d detections checked, %0d dropped by a compute reset", windows_checked, windows_dropped);
        if (windows_checked == 0)
            fail("no detection's memory accesses were checked");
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
        for (int i = 0; i < MEMORIES; i++) begin
            access_reads[i] = sram_model_state::memory_reads[i];
            access_writes[i] = sram_model_state::memory_writes[i];
            access_unknown[i] = sram_model_state::memory_unknown[i];
        end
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
            guard = 4;
        end else if (guard > 0) begin
            guard--;
        end
        if (rst_history[1:0] == 2'b01) begin
            reset_release_edge = clk_cycle;
            ready_after_reset = 1'b0;
            release_delay = 2;
        end
        count_memory_accesses();

        // port checks
        // The synchronized reset acts from the second edge after rst_n is sampled low, and
        // pk_out's beat count clears one edge later.
        if (check_enable) begin
            if (!rst_history[2]) begin
                if (sampled_det_tready !== 1'b0)
                    fail($sformatf("det_tready is %b while the compute side is in reset", sampled_det_tready));
                if (sampled_pk_tvalid !== 1'b0)
                    fail($sformatf("pk_tvalid is %b while the compute side is in reset", sampled_pk_tvalid));
            end
            if (!rst_history[3] && sampled_pk_tlast !== 1'b0)
                fail($sformatf("pk_tlast is %b after the compute reset acted", sampled_pk_tlast));
            if (!ready_after_reset) begin
                if (!sampled_rst_n || sampled_det_tready === 1'b1)
                    ready_after_reset = 1'b1;
                else if (clk_cycle >= reset_release_edge + 3) begin
                    fail("det_tready not high within three cycles after the compute reset");
                    ready_after_reset = 1'b1;
                end
            end
            if (sampled_rst_n && guard == 0 && sampled_pk_tvalid === 1'b1 && !pk_valid_before) begin
                if (expect_next >= expect_count)
                    fail($sformatf("pk_tvalid rose with no detection pending (TUSER %04h)", sampled_pk_tuser));
                else if (clk_cycle - expect_done[expect_next] < LATENCY_MIN)
                    fail($sformatf("pk_tvalid rose %0d cycles after the last input beat of TUSER %04h, below %0d",
                                   clk_cycle - expect_done[expect_next], detection_tuser[expect_detection[expect_next]], LATENCY_MIN));
                else if (send_valid_cycle[expect_send[expect_next]] == 0)
                    send_valid_cycle[expect_send[expect_next]] = clk_cycle;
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
        if (rst_history[2:1] == 2'b10)
            drop_pending();
        pk_valid_before = (sampled_pk_tvalid === 1'b1);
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
        // The driver drops det_tvalid once it samples rst_n low. A beat taken at that edge is still
        // a transfer, which the aimed input errors need to see.
        if (!sampled_rst_n) begin
            if (accepted && beat_held())
                held_beat_edge = clk_cycle;
            det_tvalid = 1'b0;
        end else begin
            if (accepted) begin
                beats_accepted++;
                if (beat_held())
                    held_beat_edge = clk_cycle;
                if (send_kind[send_next] == KIND_SHORT)
                    short_writes += 2;
                if (drive_beat == 47 && send_kind[send_next] != KIND_SHORT) begin
                    expect_detection[expect_count] = send_detection[send_next];
                    expect_empty[expect_count] = send_empty[send_next];
                    expect_send[expect_count] = send_next;
                    expect_done[expect_count] = clk_cycle;
                    expect_load_writes[expect_count] = LOAD_WRITES + short_writes;
                    short_writes = 0;
                    expect_count++;
                end
                drive_beat++;
                if (drive_beat == drive_length) begin
                    drive_active = 1'b0;
                    send_done_cycle[send_next] = clk_cycle;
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
                    drives_started++;
                    case (send_kind[send_next])
                        KIND_SHORT: drive_length = send_parameter[send_next];
                        KIND_LONG: drive_length = 48 + send_parameter[send_next];
                        default: drive_length = 48;
                    endcase
                end
                if (drive_gap > 0) begin
                    drive_gap--;
                    det_tvalid = 1'b0;
                end else if (beat_held() && clk_cycle + 1 < hold_until) begin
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
        if (sampled_pk_tvalid === 1'b1 && sampled_pk_tready && sink_beats > 0)
            sink_beats--;
        if (sink_open_edge != 0 && clk_cycle + 1 == sink_open_edge) begin
            sink_mode = SINK_ALWAYS;
            sink_open_edge = 0;
        end else if (sink_open_edge != 0 && clk_cycle + 1 > sink_open_edge) begin
            fail($sformatf("output aimed to open at edge %0d, which has passed", sink_open_edge));
            sink_open_edge = 0;
        end
        case (sink_mode)
            SINK_ALWAYS: pk_tready = 1'b1;
            SINK_STOP: pk_tready = (sink_beats > 0);
            SINK_SEEDED: begin
                if (sink_stall > 0) begin
                    sink_stall--;
                    pk_tready = 1'b0;
                end else if (sink_draw(100) < 3) begin
                    sink_stall = 10 + sink_draw(291);
                    pk_tready = 1'b0;
                end else begin
                    pk_tready = (sink_draw(100) < 60);
                end
            end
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
        if (reset_act_edge != 0 && clk_cycle + 3 == reset_act_edge) begin
            reset_low_cycles = reset_act_length;
            reset_act_edge = 0;
        end else if (reset_act_edge != 0 && clk_cycle + 3 > reset_act_edge) begin
            fail($sformatf("compute reset aimed at edge %0d, which has passed", reset_act_edge));
            reset_act_edge = 0;
        end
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

    // DETECTIONS
    // The count follows the port by a toggle on clk and a synchronizer on hclk, so it is read
    // DETECTIONS_LAG_HCLK cycles after the last packet. A packet that ends while a fabric reset is
    // in progress, from the hclk edge that samples hresetn low to the last of the
    // FABRIC_WINDOW_HCLK edges after it, may or may not be counted.
    localparam int DETECTIONS_LAG_HCLK = 6;
    localparam int FABRIC_WINDOW_HCLK = 12;

    always @(posedge hclk) begin
        if (hresetn !== 1'b1)
            fabric_window_left = FABRIC_WINDOW_HCLK;
        else if (fabric_window_left > 0)
            fabric_window_left--;
    end

    task automatic detections_expect(input string what);
        logic [31:0] data;
        int count;
        wait_hclk(DETECTIONS_LAG_HCLK);
        reg_read(DETECTIONS, data);
        count = int'(data[15:0]);
        if (data[31:16] !== 16'h0 || count < packets_since_fabric_reset
            || count > packets_since_fabric_reset + packets_in_fabric_window)
            fail($sformatf("%s: DETECTIONS reads %08h, expected %0d plus up to %0d packets that ended during a fabric reset",
                           what, data, packets_since_fabric_reset, packets_in_fabric_window));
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

    // first line of the next 64-bit word in the memory that holds the line, for lanes 0 to 3
    function automatic int next_tap_pair(input int line);
        int channel;
        channel = line / 8;
        if (line % 8 < 6)
            return (line & ~1) + 2;
        return 8 * (channel + LANES);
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
        // TUSER values and timings belong to a case
        if (name != case_name) begin
            foreach (dropped[d])
                dropped[d] = 1'b0;
            dropped_pending = 1'b0;
            foreach (latency[d])
                latency[d] = 0;
        end
        load_case(name);
        reg_read(STATUS, data);
        if (data[0])
            fail("engine busy before the memories are loaded");
        load_memories();
        reg_write(THRESHOLD, {16'h0, case_threshold});
    endtask

    // STARTUP AND END
    task automatic check_id(input logic [31:0] value, input string what);
        if (value[11:8] !== id_value[11:8])
            fail($sformatf("ID %s reads %08h: revision %0d, expected %0d", what, value, value[11:8], id_revision));
        if ({value[31:12], value[7:0]} !== {id_value[31:12], id_value[7:0]})
            fail($sformatf("ID %s reads %08h: expected %08h outside the revision field", what, value, id_value));
    endtask

    task automatic startup();
        logic [31:0] data;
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
            reg_read(ID, data);
            check_id(data, "after reset");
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
        detections_expect("DETECTIONS at the end");
    endtask

    // PHASE RESETS
    // A reset is aimed at the edge where it first acts, counted from the last input beat of its
    // detection or back from the pk_tvalid that an identical earlier run of that detection
    // gave. The RTL repeats a detection cycle for cycle when it starts from an idle engine.
    localparam int AIM_INPUT = 0;
    localparam int AIM_OUTPUT = 1;
    localparam int AIM_MARGIN_PS = 100;
    localparam longint HOLD_FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

    task automatic note_latency(input int entry);
        int detection;
        detection = send_detection[entry];
        if (send_result[entry] != RESULT_PACKET || send_valid_cycle[entry] == 0)
            fatal($sformatf("no packet to time for entry %0d", entry));
        if (latency[detection] != 0 && latency[detection] != send_valid_cycle[entry] - send_done_cycle[entry])
            fail($sformatf("detection %0d took %0d cycles to pk_tvalid, %0d before", detection,
                           send_valid_cycle[entry] - send_done_cycle[entry], latency[detection]));
        latency[detection] = send_valid_cycle[entry] - send_done_cycle[entry];
    endtask

    task automatic send_alone(input int detection, input string what);
        int entry;
        wait_drained({what, ": before a lone detection"});
        entry = send_count;
        enqueue(detection);
        wait_drained(what);
        note_latency(entry);
    endtask

    task automatic ensure_latency(input int detection);
        if (latency[detection] == 0) begin
            send_alone(detection, "timing run");
            $display("detection %0d of case %s: %0d cycles from its last input beat to pk_tvalid", detection, case_name,
                     latency[detection]);
        end
    endtask

    task automatic wait_input_done(input int entry, input string what);
        longint limit;
        limit = clk_cycle + 20000;
        while (send_next <= entry && clk_cycle < limit)
            @(posedge clk);
        if (send_next <= entry)
            fatal($sformatf("%s: detection input not taken", what));
    endtask

    task automatic wait_hclk_edge(input longint edge_number);
        if (hclk_edges >= edge_number)
            fail($sformatf("hclk edge %0d aimed at has passed", edge_number));
        while (hclk_edges < edge_number)
            @(posedge hclk);
    endtask

    // One eighth of the taps and grid map a call, in turn, so eight calls read every word.
    task automatic verify_memory_part(input string what);
        int mismatches;
        int longest;
        u_ahb.clear();
        for (int i = readback_part; i < TAP_WORDS + GRID_WORDS; i += 8)
            if (i < TAP_WORDS)
                u_ahb.push(tap_address(i), 1'b0, loaded_taps[i]);
            else
                u_ahb.push(grid_address(i - TAP_WORDS), 1'b0, loaded_grid[i - TAP_WORDS]);
        u_ahb.run();
        check_memory_waits(what, longest);
        mismatches = 0;
        for (int i = 0; i < u_ahb.count; i++)
            if (u_ahb.result_error[i] || u_ahb.result_rdata[i] !== u_ahb.command_wdata[i]) begin
                mismatches++;
                if (mismatches <= 5)
                    fail($sformatf("%s: 0x%04h reads %08h with %s, expected %08h", what, u_ahb.command_address[i],
                                   u_ahb.result_rdata[i], response_name(u_ahb.result_error[i]), u_ahb.command_wdata[i]));
            end
        readback_part = (readback_part + 1) % 8;
    endtask

    // what the fabric must see after every compute reset
    task automatic after_compute_reset(input string what, input logic readback = 1'b1, input logic packet_error = 1'b0);
        logic [31:0] data;
        logic seen;
        while (reset_low_cycles > 0 || !rst_n)
            @(negedge clk);
        seen = 1'b0;
        for (int i = 0; i < 20 && !seen; i++) begin
            reg_read(STATUS, data);
            seen = data[1];
        end
        if (!seen)
            fail({"STATUS.COMPUTE_RESET not seen after the compute reset ", what});
        status_wait(32'h2, 32'h0, 100, {"COMPUTE_RESET clearing after the compute reset ", what});
        reg_expect(STATUS, 32'h7, {29'h0, packet_error, 2'b00}, {"BUSY and PACKET_ERROR after the compute reset ", what});
        reg_expect(CTRL, 32'h1, 32'h1, {"CTRL after the compute reset ", what});
        reg_expect(THRESHOLD, 32'hFFFF, case_threshold, {"THRESHOLD after the compute reset ", what});
        detections_expect({"DETECTIONS after the compute reset ", what});
        if (readback)
            verify_memory_part({"readback after the compute reset ", what});
    endtask

    // Aims a fabric reset into the clk cycle that ends cycles_after edges after the held last
    // beat of the entry is taken. The beat waits until an hclk edge falls inside that cycle.
    task automatic aim_last_beat(input int entry, input longint cycles_after, output longint beat_edge,
                                 output longint fabric_edge);
        longint limit;
        longint candidate;
        longint window_start;
        longint window_end;
        longint edge_number;
        logic found;
        limit = clk_cycle + 4000;
        while (!(beat_held() && send_next == entry) && clk_cycle < limit)
            @(posedge clk);
        if (!(beat_held() && send_next == entry))
            fatal("the input beat to aim was never held");

        // det_tready toggles while the beat waits
        candidate = (sampled_det_tready === 1'b1) ? clk_edges + 2 : clk_edges + 1;
        found = 1'b0;
        edge_number = 0;
        for (int i = 0; i < 64 && !found; i++) begin
            window_start = clk_edge_time(candidate + cycles_after - 1) + AIM_MARGIN_PS;
            window_end = clk_edge_time(candidate + cycles_after) - AIM_MARGIN_PS;
            edge_number = (window_start - hclk_edge_time(1) + hclk_period_ps - 1) / hclk_period_ps + 1;
            if (hclk_edge_time(edge_number) <= window_end)
                found = 1'b1;
            else
                candidate += 2;
        end
        if (!found)
            fatal("no hclk edge found for the fabric reset");
        beat_edge = candidate;
        fabric_edge = edge_number;
        hold_until = candidate;
    endtask

    function automatic string anchor_text(input int anchor, input int detection, input int offset);
        if (anchor == AIM_OUTPUT)
            return $sformatf("anchor pk_tvalid of detection %0d alone, %0d cycles after its last input beat, offset %0d", detection,
                             latency[detection], offset);
        return $sformatf("anchor the last input beat of detection %0d, offset %0d", detection, offset);
    endfunction

    task automatic phase_fabric_reset(input string state, input int detection, input int follower, input int anchor,
                                      input int offset, input logic write, input int lead, input logic hold_output);
        int entry;
        int word;
        longint beat_edge;
        longint fabric_edge;
        logic [31:0] data;
        logic error;
        string access;
        longint cycles;
        if (anchor == AIM_OUTPUT)
            ensure_latency(detection);
        cycles = offset + ((anchor == AIM_OUTPUT) ? latency[detection] : 0);
        wait_drained({state, ": before the fabric reset"});
        sink_mode = hold_output ? SINK_STOP : SINK_ALWAYS;
        entry = send_count;
        hold_entry = entry;
        hold_until = HOLD_FOREVER;
        enqueue(detection);
        if (follower >= 0)
            enqueue(follower);
        aim_last_beat(entry, cycles, beat_edge, fabric_edge);
        wait_input_done(entry, state);
        hold_entry = -1;
        if (send_done_cycle[entry] != beat_edge)
            fail($sformatf("%s: last input beat taken at clk edge %0d, aimed at %0d", state, send_done_cycle[entry], beat_edge));

        // the access starts lead hclk cycles before the reset and is cut by it
        word = (8 * (detection + 3) + 5 * lead) % TAP_WORDS;
        access = "read";
        if (write)
            access = "write";
        fork
            begin
                wait_hclk_edge(fabric_edge - lead - 1);
                if (write)
                    u_ahb.write(tap_address(word), ~loaded_taps[word], error);
                else
                    u_ahb.read(tap_address(word), data, error);
            end
            begin
                wait_hclk_edge(fabric_edge - 1);
                u_ahb.fabric_reset(2);
            end
        join
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        $display("%s: fabric reset sampled at %0.3f ns, inside the clk cycle that ends at edge %0d, %0d after the last input beat of detection %0d, %0d hclk cycles into a tap %s",
                 state, hclk_edge_time(fabric_edge) / 1000.0, beat_edge + cycles, cycles, detection, lead, access);
        $display("%s: %s", state, anchor_text(anchor, detection, offset));

        // registers at their reset values in the first accesses, the engine still busy
        u_ahb.clear();
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.push(ID, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 5; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("%s: read of 0x%04h after the fabric reset got ERROR", state, u_ahb.command_address[i]));
        if (u_ahb.result_rdata[0][0] !== 1'b0 || u_ahb.result_rdata[1] !== 32'h0100 || u_ahb.result_rdata[2] !== 32'h0
            || u_ahb.result_rdata[3][2:0] !== 3'b001 || u_ahb.result_rdata[4] !== id_value)
            fail($sformatf("%s: after the fabric reset CTRL %08h THRESHOLD %08h DETECTIONS %08h STATUS %08h ID %08h", state,
                           u_ahb.result_rdata[0], u_ahb.result_rdata[1], u_ahb.result_rdata[2], u_ahb.result_rdata[3],
                           u_ahb.result_rdata[4]));

        // the running detections finish with their packets, then the memory must be as loaded
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        sink_mode = SINK_ALWAYS;
        wait_drained({state, ": detections running at the fabric reset"});

        // the detection kept running, so its pk_tvalid shows whether the aim held in this trial
        if (latency[detection] != 0 && send_valid_cycle[entry] != beat_edge + latency[detection])
            fail($sformatf("%s: pk_tvalid of detection %0d at clk edge %0d, expected %0d as in its lone run", state, detection,
                           send_valid_cycle[entry], beat_edge + latency[detection]));
        reg_expect(tap_address(word), 32'hFFFF_FFFF, loaded_taps[word], {state, ": tap word after a fabric reset during its ", access});
        verify_memory_part({state, ": readback after the fabric reset"});
        detections_expect({state, ": DETECTIONS after the fabric reset"});
    endtask

    // Resets aimed at each state of a detection of case clipped. Each reset detection is
    // followed by one with the other CLIPPED value, and no detection is sent again right after
    // a reset that dropped it.
    localparam int TRIAL_AIMED = 0;
    localparam int TRIAL_HELD = 1;
    localparam int TRIAL_CUT = 2;

    task automatic phase_compute_resets(input string name);
        int clipped [0:MAX_DETECTIONS-1];
        int clean [0:MAX_DETECTIONS-1];
        int clipped_count;
        int clean_count;
        string trial_state [0:8];
        int trial_kind [0:8];
        int trial_anchor [0:8];
        int trial_offset [0:8];
        int trial_length [0:8];
        int trial_sent [0:8][0:4];      // the detection aimed at first, then those behind it
        int trial_next [0:8][0:2];
        int detection;
        int entry;
        int drops;
        int beats;
        int started;
        longint act;
        string flag;
        program_case(name);
        reg_write(CTRL, 32'h1);
        clipped_count = 0;
        clean_count = 0;
        for (int d = 0; d < case_detections; d++)
            if (count_words[d] >= 2) begin
                if (detection_clipped(d)) begin
                    clipped[clipped_count] = d;
                    clipped_count++;
                end else begin
                    clean[clean_count] = d;
                    clean_count++;
                end
            end
        if (clipped_count < 5 || clean_count < 3)
            fatal($sformatf("case %s: the phase resets need five clipped and three clean detections with peaks", name));

        // TRIALS
        trial_state = '{"mid calibration", "interpolation", "azimuth FFT pass", "elevation FFT pass", "peak search",
                        "refinement by the divider", "cycle of pk_load", "beat held", "mid-packet"};
        trial_kind = '{TRIAL_AIMED, TRIAL_AIMED, TRIAL_AIMED, TRIAL_AIMED, TRIAL_AIMED, TRIAL_AIMED, TRIAL_AIMED, TRIAL_HELD, TRIAL_CUT};
        trial_anchor = '{AIM_INPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_INPUT, AIM_OUTPUT};
        trial_offset = '{160, -1250, -1000, -500, -200, -20, -1, 40, 40};
        trial_length = '{3, 4, 3, 6, 3, 5, 3, 8, 3};
        foreach (trial_sent[i, j])
            trial_sent[i][j] = -1;
        trial_sent[0][0] = clipped[0];
        trial_next[0][0] = clean[0];
        trial_sent[1][0] = clean[0];
        trial_next[1][0] = clipped[1];
        trial_sent[2][0] = clipped[1];
        trial_next[2][0] = clean[1];
        trial_sent[3][0] = clean[1];
        trial_next[3][0] = clipped[2];
        trial_sent[4][0] = clipped[2];
        trial_sent[4][1] = clean[2];
        trial_next[4][0] = clean[0];
        trial_sent[5][0] = clean[1];
        trial_sent[5][1] = clipped[3];
        trial_next[5][0] = clipped[4];
        trial_sent[6][0] = clipped[4];
        trial_sent[6][1] = clean[0];
        trial_next[6][0] = clean[1];
        trial_sent[7][0] = clipped[1];
        trial_sent[7][1] = clean[2];
        trial_sent[7][2] = clipped[0];
        trial_sent[7][3] = clean[1];
        trial_sent[7][4] = clipped[2];
        trial_next[7][0] = clean[0];
        trial_next[7][1] = clipped[3];
        trial_next[7][2] = clipped[4];
        trial_sent[8][0] = clean[0];
        trial_next[8][0] = clipped[0];

        for (int trial = 0; trial < 9; trial++) begin
            detection = trial_sent[trial][0];
            if (trial_anchor[trial] == AIM_OUTPUT)
                ensure_latency(detection);
            wait_drained({trial_state[trial], ": before the reset"});

            // Beat held: beat 0 waits with pk_tready low, one detection waits to refine behind
            // it, one runs its core and two fill the channel buffer. Mid-packet: all beats but
            // the last are taken, and the last waits with pk_tlast high.
            sink_mode = (trial_kind[trial] == TRIAL_AIMED) ? SINK_ALWAYS : SINK_STOP;
            sink_beats = (trial_kind[trial] == TRIAL_CUT) ? count_words[detection] - 1 : 0;
            entry = send_count;
            for (int i = 0; i < 5; i++)
                if (trial_sent[trial][i] >= 0)
                    enqueue(trial_sent[trial][i]);
            wait_input_done(send_count - 1, trial_state[trial]);
            if (trial_kind[trial] == TRIAL_HELD) begin
                if (sampled_pk_tvalid !== 1'b1 || sampled_pk_tuser !== detection_tuser[detection])
                    fail("beat held: no packet held at the output when both halves filled");
                act = send_done_cycle[send_count - 1] + trial_offset[trial];
            end else begin
                act = send_done_cycle[entry] + trial_offset[trial] + ((trial_anchor[trial] == AIM_OUTPUT) ? latency[detection] : 0);
            end

            // RESET
            drops = reset_drops;
            reset_act_length = trial_length[trial];
            reset_act_edge = act;
            while (reset_drops == drops)
                @(negedge clk);
            flag = "clean";
            if (detection_clipped(detection))
                flag = "clipped";
            $display("%s: %0d-cycle compute reset acts at clk edge %0d, %0d after the last input beat of %s detection %0d",
                     trial_state[trial], trial_length[trial], act, act - send_done_cycle[entry], flag, detection);
            if (trial_kind[trial] == TRIAL_HELD)
                $display("%s: anchor the last input beat of detection %0d at clk edge %0d, offset %0d", trial_state[trial],
                         trial_sent[trial][4], send_done_cycle[send_count - 1], trial_offset[trial]);
            else
                $display("%s: %s", trial_state[trial], anchor_text(trial_anchor[trial], detection, trial_offset[trial]));
            for (int i = entry; i < send_count; i++)
                if (send_result[i] != ((trial_kind[trial] == TRIAL_CUT) ? RESULT_CUT : RESULT_DROPPED))
                    fail($sformatf("%s: detection %0d not dropped as expected (%0d beats seen)", trial_state[trial],
                                   send_detection[i], send_beats_seen[i]));
            if (trial_kind[trial] == TRIAL_CUT && send_beats_seen[entry] != count_words[detection] - 1)
                fail($sformatf("mid-packet: %0d beats seen before the reset, expected %0d", send_beats_seen[entry],
                               count_words[detection] - 1));
            sink_beats = 0;
            after_compute_reset(trial_state[trial]);

            // NEXT DETECTIONS
            // After the beat held both halves must be empty, so ENABLE 0 lets exactly two in.
            sink_mode = SINK_ALWAYS;
            if (trial_kind[trial] == TRIAL_HELD)
                reg_write(CTRL, 32'h0);
            beats = beats_accepted;
            started = packets_started;
            entry = send_count;
            for (int i = 0; i < ((trial_kind[trial] == TRIAL_HELD) ? 3 : 1); i++)
                enqueue(trial_next[trial][i]);
            if (trial_kind[trial] == TRIAL_HELD) begin
                wait_clk(3000);
                if (beats_accepted != beats + 96 || packets_started != started)
                    fail($sformatf("ENABLE 0 after the reset with both halves full: %0d beats taken, %0d packets, expected 96 and none",
                                   beats_accepted - beats, packets_started - started));
                reg_expect(STATUS, 32'h1, 32'h0, "BUSY with ENABLE 0 after the reset with both halves full");
                reg_write(CTRL, 32'h1);
            end
            wait_drained({trial_state[trial], ": next detections"});
            if (trial_kind[trial] == TRIAL_AIMED)
                note_latency(entry);
        end
        end_checks();
        verify_memories("readback after the resets in every phase");
    endtask

    // Fabric resets that cut a tap write or read in each state, on the detections of the case
    task automatic phase_fabric_resets();
        string state [0:7];
        int detection [0:7];
        int follower [0:7];
        int anchor [0:7];
        int offset [0:7];
        int lead [0:7];
        logic write;
        string access;
        if (case_detections < 8)
            fatal("the phase fabric resets need eight detections");
        state = '{"mid calibration", "interpolation", "azimuth FFT pass", "elevation FFT pass", "peak search",
                  "refinement by the divider", "cycle of pk_load", "beat held"};
        detection = '{0, 1, 2, 3, 0, 1, 2, 3};
        follower = '{-1, -1, -1, -1, 4, 5, 6, 7};
        anchor = '{AIM_INPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT, AIM_OUTPUT};
        offset = '{160, -1250, -1000, -500, -200, -20, -1, 40};
        lead = '{2, 3, 4, 2, 3, 4, 2, 3};
        for (int trial = 0; trial < 16; trial++) begin
            write = (trial < 8);
            access = ", tap read";
            if (write)
                access = ", tap write";
            phase_fabric_reset({state[trial % 8], access}, detection[trial % 8], follower[trial % 8],
                               anchor[trial % 8], offset[trial % 8], write, lead[trial % 8], trial % 8 == 7);
        end
        end_checks();
        verify_memories("readback after the fabric resets in every phase");
    endtask

    // COUNTERS AROUND A COMPUTE RESET
    // Offsets are clk edges counted from the first edge that samples rst_n low. Beats taken up
    // to offset 1 are real transfers, so a packet that ends there must be counted in DETECTIONS,
    // and an input packet whose error is found there must set PACKET_ERROR.
    localparam int COUNTER_OFFSET_FIRST = -4;
    localparam int COUNTER_OFFSET_LAST = 4;
    localparam int LAST_TRANSFER_OFFSET = 1;
    localparam int LAST_INPUT_OFFSET = 0;      // the driver drops det_tvalid after offset 0

    task automatic aim_input_beat(input int entry, input int ahead, output longint beat_edge);
        longint limit;
        limit = clk_cycle + 4000;
        while (!(beat_held() && send_next == entry) && clk_cycle < limit)
            @(posedge clk);
        if (!(beat_held() && send_next == entry))
            fatal("the input beat to aim was never held");

        // det_tready toggles while the beat waits
        beat_edge = (sampled_det_tready === 1'b1) ? clk_edges + 2 : clk_edges + 1;
        while (beat_edge < clk_edges + ahead)
            beat_edge += 2;
        held_beat_edge = 0;
        hold_until = beat_edge;
    endtask

    // A short fabric reset returns DETECTIONS to 0, so a miss does not carry into the next case.
    task automatic restart_detections();
        u_ahb.fabric_reset(2);
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
    endtask

    task automatic packet_end_at_reset(input int offset, input int earlier, input int detection);
        int entry;
        int drops;
        longint first_low;
        longint limit;
        string what;
        string outcome;
        if (count_words[detection] < 2 || earlier == detection)
            fatal($sformatf("case %s: detection %0d cannot end a packet at a compute reset", case_name, detection));
        wait_drained("before a packet that ends next to a compute reset");
        restart_detections();

        // every beat but the last is taken, and the last waits with pk_tlast high
        sink_mode = SINK_STOP;
        sink_beats = count_words[detection] - 1;
        if (earlier >= 0) begin
            enqueue(earlier);
            sink_beats += count_words[earlier];
        end
        entry = send_count;
        enqueue(detection);
        limit = clk_cycle + 8000;
        while (!(send_next == send_count && expect_next == expect_count - 1 && sink_beats == 0 && sampled_pk_tvalid === 1'b1
                 && sampled_pk_tlast === 1'b1 && sampled_pk_tuser === detection_tuser[detection]) && clk_cycle < limit)
            @(posedge clk);
        if (clk_cycle >= limit)
            fatal($sformatf("the last beat of detection %0d was never held at the output", detection));

        // RESET
        first_low = clk_edges + 8;
        sink_open_edge = first_low + offset;
        drops = reset_drops;
        reset_act_length = 3;
        reset_act_edge = first_low + 2;
        while (reset_drops == drops || clk_edges <= first_low + COUNTER_OFFSET_LAST)
            @(posedge clk);
        what = $sformatf("with pk_tready rising for the last beat of detection %0d at offset %0d, %s", detection, offset,
                         (earlier >= 0) ? "after another packet" : "as the first packet");
        outcome = "cut";
        if (send_result[entry] == RESULT_PACKET)
            outcome = $sformatf("taken at clk edge %0d", send_end_cycle[entry]);
        $display("compute reset first sampled at clk edge %0d, pk_tready high from edge %0d (offset %0d): last beat %s",
                 first_low, first_low + offset, offset, outcome);
        if (offset <= LAST_TRANSFER_OFFSET && (send_result[entry] != RESULT_PACKET || send_end_cycle[entry] != first_low + offset))
            fail({"the last beat was not taken ", what});
        if (offset > LAST_TRANSFER_OFFSET && send_result[entry] != RESULT_CUT)
            fail({"the packet was not cut ", what});
        after_compute_reset(what, 1'b0);
    endtask

    task automatic input_error_at_reset(input int offset, input logic earlier, input logic long_packet, input int detection);
        int entry;
        int drops;
        longint beat_edge;
        longint first_low;
        logic expected;
        string kind;
        string what;
        wait_drained("before an input error next to a compute reset");
        if (earlier) begin
            enqueue(detection, KIND_SHORT, 1);
            wait_sent("short packet before the aimed error");
            wait_clk(40);
            reg_expect(STATUS, 32'h4, 32'h4, "PACKET_ERROR after a short packet");
            reg_write(STATUS, 32'h4);
        end
        reg_expect(STATUS, 32'h4, 32'h0, "PACKET_ERROR before an input error next to a compute reset");

        // the beat that shows the error waits for its edge: the last of a short packet, or
        // beat 47 of a long one
        entry = send_count;
        hold_entry = entry;
        hold_beat = long_packet ? 47 : 0;
        hold_until = HOLD_FOREVER;
        if (long_packet)
            enqueue(detection, KIND_LONG, 2);
        else
            enqueue(detection, KIND_SHORT, 1);
        aim_input_beat(entry, 12, beat_edge);

        // RESET
        first_low = beat_edge - offset;
        drops = reset_drops;
        reset_act_length = 3;
        reset_act_edge = first_low + 2;
        while (reset_drops == drops)
            @(posedge clk);
        hold_entry = -1;
        hold_beat = -1;
        kind = long_packet ? "long" : "one-beat";
        what = $sformatf("with the error of a %s packet due at offset %0d, %s", kind, offset,
                         earlier ? "after another error" : "as the first error");
        expected = (offset <= LAST_INPUT_OFFSET);
        $display("compute reset first sampled at clk edge %0d, %s packet error due at edge %0d (offset %0d): %s",
                 first_low, kind, beat_edge, offset, (held_beat_edge != 0) ? "beat taken" : "beat not taken");
        if (expected && held_beat_edge != beat_edge)
            fail({"the beat with the error was not taken ", what});
        if (!expected && held_beat_edge != 0)
            fail({"the beat with the error was taken ", what});
        after_compute_reset(what, 1'b0, expected);
        reg_write(STATUS, 32'h4);
        reg_expect(STATUS, 32'h4, 32'h0, {"PACKET_ERROR after writing 1 ", what});
    endtask

    // No detection follows one that a reset has dropped, so a stale packet cannot pass for it.
    task automatic counters_at_compute_reset();
        int index;
        index = 0;
        for (int earlier = 0; earlier < 2; earlier++)
            for (int offset = COUNTER_OFFSET_FIRST; offset <= COUNTER_OFFSET_LAST; offset++) begin
                packet_end_at_reset(offset, earlier ? (2 * index + 1) % case_detections : -1, (2 * index) % case_detections);
                index++;
            end
        for (int kind = 0; kind < 4; kind++)
            for (int offset = COUNTER_OFFSET_FIRST; offset <= COUNTER_OFFSET_LAST; offset++) begin
                input_error_at_reset(offset, kind % 2, kind >= 2, index % case_detections);
                index++;
            end
        end_checks();
    endtask

    // FABRIC RESET BEFORE A START
    // hresetn reaches the compute side through the hclk flop of the reset flag and a two-flop
    // synchronizer on clk, and ENABLE clears at the clk edge after that. A start at or before the
    // third clk edge after the hclk edge that first samples hresetn low is therefore still the
    // current detection. A first sample that resolves late moves that to the fourth edge (at most
    // seven clk edges after hresetn falls); the simulation has no late sample, so the sweep checks
    // the third.
    localparam int FABRIC_STOP_EDGES = 3;
    localparam int START_AFTER_LAST_BEAT = 2;      // an idle engine starts two edges after the last input beat
    localparam int SWEEP_CYCLES = 10;
    localparam int FABRIC_HOLD_CYCLES = 2000;

    task automatic fabric_register_check(input string what, input logic [2:0] status_mask, input logic [2:0] status);
        u_ahb.clear();
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.push(ID, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 5; i++)
            if (u_ahb.result_error[i])
                fail($sformatf("%s: read of 0x%04h after the fabric reset got ERROR", what, u_ahb.command_address[i]));
        if (u_ahb.result_rdata[0][0] !== 1'b0 || u_ahb.result_rdata[1] !== 32'h0100 || u_ahb.result_rdata[2] !== 32'h0
            || (u_ahb.result_rdata[3][2:0] & status_mask) !== status || u_ahb.result_rdata[4] !== id_value)
            fail($sformatf("%s: after the fabric reset CTRL %08h THRESHOLD %08h DETECTIONS %08h STATUS %08h ID %08h", what,
                           u_ahb.result_rdata[0], u_ahb.result_rdata[1], u_ahb.result_rdata[2], u_ahb.result_rdata[3],
                           u_ahb.result_rdata[4]));
    endtask

    // One detection runs with THRESHOLD at FFFF and two wait in the channel buffer while hresetn
    // is held low. Only the running one may give its packet, and the others must wait for
    // ENABLE and then take the default THRESHOLD.
    task automatic held_fabric_reset(input int running, input int first, input int second);
        int entry;
        int packets;
        int started;
        string what;
        what = "held fabric reset";
        wait_drained({what, ": before"});
        reg_write(THRESHOLD, 32'h0000_FFFF);
        reg_write(CTRL, 32'h1);
        sink_mode = SINK_ALWAYS;
        entry = send_count;
        started = packets_started;
        enqueue(running, KIND_NORMAL, 0, 1'b1);
        enqueue(first);
        enqueue(second);
        wait_input_done(entry + 2, what);
        if (packets_started != started || sampled_pk_tvalid === 1'b1)
            fatal($sformatf("%s: detection %0d gave its packet before both halves filled", what, running));

        // HOLD
        packets = packets_done;
        u_ahb.fabric_reset(FABRIC_HOLD_CYCLES);
        while (hresetn !== 1'b0)
            @(posedge hclk);
        $display("%s: hresetn low from %0.3f ns for %0d hclk cycles, detection %0d running, %0d and %0d waiting", what,
                 $realtime, FABRIC_HOLD_CYCLES, running, first, second);
        while (hresetn !== 1'b1)
            @(posedge hclk);
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        $display("%s: %0d packets while hresetn was low", what, packets_done - packets);
        if (send_result[entry] != RESULT_PACKET || packets_done != packets + 1)
            fail($sformatf("%s: %0d packets while hresetn was low, expected exactly the one of detection %0d", what,
                           packets_done - packets, running));
        fabric_register_check(what, 3'b111, 3'b000);

        // nothing starts until ENABLE is written
        packets = packets_done;
        wait_clk(2500);
        if (packets_done != packets || packet_open || send_result[entry + 1] != RESULT_PENDING || send_result[entry + 2] != RESULT_PENDING)
            fail($sformatf("%s: %0d packets after the reset before ENABLE was written", what, packets_done - packets));
        reg_expect(STATUS, 32'h1, 32'h0, {what, ": BUSY before ENABLE is written again"});
        reg_write(CTRL, 32'h1);
        wait_drained({what, ": detections kept through it"});
        detections_expect({what, ": DETECTIONS"});
    endtask

    // Short fabric resets swept over the cycles before the next start. The running detection
    // gives its packet with THRESHOLD FFFF, and the buffered one waits for ENABLE unless the
    // compute side could not have seen the reset before it started.
    task automatic fabric_reset_sweep(input int running, input int buffered);
        int entry;
        longint lone_latency;
        longint running_latency;
        longint start_offset;
        longint beat_edge;
        longint fabric_edge;
        longint first_edge;
        longint start_edge;
        longint limit;
        logic starts;
        int packets;
        string what;
        wait_drained("before the fabric reset sweep");
        reg_write(THRESHOLD, 32'h0000_FFFF);
        reg_write(CTRL, 32'h1);
        sink_mode = SINK_ALWAYS;

        // ANCHOR
        // The buffered detection starts when the running one ends its search. Its start is found
        // from its pk_tvalid in a dry run, less its latency alone at the same THRESHOLD.
        entry = send_count;
        enqueue(buffered, KIND_NORMAL, 0, 1'b1);
        wait_drained("lone detection of the fabric reset sweep");
        if (send_valid_cycle[entry] == 0)
            fatal("fabric reset sweep: the lone detection gave no pk_tvalid");
        lone_latency = send_valid_cycle[entry] - send_done_cycle[entry];
        entry = send_count;
        enqueue(running, KIND_NORMAL, 0, 1'b1);
        enqueue(buffered, KIND_NORMAL, 0, 1'b1);
        wait_drained("dry run of the fabric reset sweep");
        if (send_valid_cycle[entry] == 0 || send_valid_cycle[entry + 1] == 0)
            fatal("fabric reset sweep: the dry run gave no pk_tvalid");
        running_latency = send_valid_cycle[entry] - send_done_cycle[entry];
        start_offset = send_valid_cycle[entry + 1] - lone_latency + START_AFTER_LAST_BEAT - send_done_cycle[entry];
        $display("fabric reset sweep: anchor pk_tvalid of detection %0d behind detection %0d at clk edge %0d, %0d after the last input beat of %0d, and %0d after its own alone, so it starts %0d after the last input beat of %0d",
                 buffered, running, send_valid_cycle[entry + 1], send_valid_cycle[entry + 1] - send_done_cycle[entry], running,
                 lone_latency, start_offset, running);

        for (int cycles = SWEEP_CYCLES; cycles >= 0; cycles--) begin
            wait_drained("before a fabric reset of the sweep");
            reg_write(THRESHOLD, 32'h0000_FFFF);
            sink_mode = SINK_STOP;
            entry = send_count;
            hold_entry = entry;
            hold_until = HOLD_FOREVER;
            enqueue(running, KIND_NORMAL, 0, 1'b1);
            enqueue(buffered);
            aim_last_beat(entry, start_offset - cycles, beat_edge, fabric_edge);
            wait_input_done(entry, "fabric reset sweep");
            hold_entry = -1;
            if (send_done_cycle[entry] != beat_edge)
                fail($sformatf("fabric reset sweep: last input beat taken at clk edge %0d, aimed at %0d", send_done_cycle[entry], beat_edge));
            first_edge = beat_edge + start_offset - cycles;
            start_edge = beat_edge + start_offset;
            starts = (start_edge < first_edge + FABRIC_STOP_EDGES);
            send_empty[entry + 1] = starts;
            for (int i = expect_next; i < expect_count; i++)
                if (expect_send[i] == entry + 1)
                    expect_empty[i] = starts;

            // RESET
            // The packet waits until the reset has made its round trip, so that it is counted.
            wait_hclk_edge(fabric_edge - 1);
            u_ahb.fabric_reset(4);
            what = $sformatf("fabric reset %0d cycles before the next start", cycles);
            fabric_register_check(what, 3'b110, 3'b000);
            packets_since_fabric_reset = 0;
            packets_in_fabric_window = 0;
            packets = packets_done;
            wait_hclk(20);
            sink_mode = SINK_ALWAYS;
            limit = beat_edge + start_offset - START_AFTER_LAST_BEAT + lone_latency + 100;
            while (clk_cycle < limit)
                @(posedge clk);
            $display("%s: hresetn first sampled at %0.3f ns, in the clk cycle that ends at edge %0d; start due at edge %0d, last start allowed at edge %0d; %0d packets before ENABLE",
                     what, hclk_edge_time(fabric_edge) / 1000.0, first_edge, start_edge, first_edge + FABRIC_STOP_EDGES - 1,
                     packets_done - packets);
            if (send_result[entry] != RESULT_PACKET || send_valid_cycle[entry] != beat_edge + running_latency)
                fail($sformatf("%s: no packet of the running detection with pk_tvalid at clk edge %0d, as in the dry run", what,
                               beat_edge + running_latency));
            if (starts && (send_result[entry + 1] != RESULT_PACKET || send_valid_cycle[entry + 1] != start_edge - START_AFTER_LAST_BEAT + lone_latency))
                fail($sformatf("%s: the buffered detection did not run as the current one", what));
            if (!starts && (send_result[entry + 1] != RESULT_PENDING || packet_open))
                fail($sformatf("%s: the buffered detection started before ENABLE was written", what));
            if (packets_done != packets + 1 + starts)
                fail($sformatf("%s: %0d packets before ENABLE, expected %0d", what, packets_done - packets, 1 + starts));
            reg_expect(STATUS, 32'h1, 32'h0, {what, ": BUSY before ENABLE is written again"});
            reg_write(CTRL, 32'h1);
            wait_drained(what);
            detections_expect({what, ": DETECTIONS"});
        end
    endtask

    task automatic fabric_resets_before_start();
        held_fabric_reset(1, 3, 5);
        fabric_reset_sweep(0, 2);
        end_checks();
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
        reg_read(ID, data);
        check_id(data, "reset value");
        $display("ID %08h", data);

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
        run_in_own_process(PROCESS_COUNTERS);

        // a reset in every state of a detection, on the second case
        if (case_count > 1)
            run_in_own_process(PROCESS_PHASE_COMPUTE);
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
        packets_in_fabric_window = 0;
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

        // Fabric resets while a memory write of the complement waits. A write answered OKAY must be
        // done, and one cut short may or may not be. The other half of the 64-bit word and the
        // next word of that memory must not change.
        for (int delay = 1; delay < 15; delay += 3) begin
            int word;
            int neighbour [0:2];
            logic cut;
            logic error;
            logic [31:0] value;
            logic [31:0] data;
            word = 200 + delay;
            value = ~loaded_taps[word];
            fork
                begin
                    u_ahb.write(tap_address(word), value, error);
                    cut = u_ahb.abandoned;
                    $display("memory write with a fabric reset %0d hclk cycles after its start: %s", delay,
                             cut ? "cut short" : response_name(error));
                end
                begin
                    wait_hclk(delay);
                    u_ahb.fabric_reset(2);
                end
            join
            packets_since_fabric_reset = 0;
            packets_in_fabric_window = 0;
            reg_read(tap_address(word), data);
            if (!cut && data !== value)
                fail($sformatf("tap write answered %s before a fabric reset: reads %08h, expected %08h", response_name(error),
                               data, value));
            if (cut && data !== value && data !== loaded_taps[word])
                fail($sformatf("tap write cut short by a fabric reset: reads %08h, expected %08h or %08h", data,
                               loaded_taps[word], value));
            neighbour[0] = word ^ 1;
            neighbour[1] = next_tap_pair(word);
            neighbour[2] = neighbour[1] + 1;
            foreach (neighbour[i])
                reg_expect(tap_address(neighbour[i]), 32'hFFFF_FFFF, loaded_taps[neighbour[i]],
                           $sformatf("tap word %0d beside a write cut by a fabric reset", neighbour[i]));
            reg_write(tap_address(word), loaded_taps[word]);
        end
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        enqueue(4);
        wait_drained("detection after fabric resets during memory accesses");
        end_checks();

        // a fabric reset during a tap access in every state of a detection
        run_in_own_process(PROCESS_PHASE_FABRIC);
        run_in_own_process(PROCESS_FABRIC_START);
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

    task automatic compute_reset_pulse(input string what);
        logic [31:0] data;
        logic seen;
        int drops;
        drops = reset_drops;
        reset_low_cycles = 3;
        while (reset_drops == drops)
            @(negedge clk);
        while (reset_low_cycles > 0 || !rst_n)
            @(negedge clk);
        seen = 1'b0;
        for (int i = 0; i < 20 && !seen; i++) begin
            reg_read(STATUS, data);
            seen = data[1];
        end
        if (!seen)
            fail({"STATUS.COMPUTE_RESET not seen after the compute reset ", what});
        status_wait(32'h2, 32'h0, 100, {"COMPUTE_RESET clearing after the compute reset ", what});
    endtask

    task automatic wait_pk_valid(input string what);
        longint limit;
        limit = clk_cycle + 8000;
        while (sampled_pk_tvalid !== 1'b1 && clk_cycle < limit)
            @(posedge clk);
        if (sampled_pk_tvalid !== 1'b1)
            fatal({"no packet offered: ", what});
    endtask

    task automatic test_clipped();
        int first;
        int packets_before;
        longint held_from;
        program_case(case_list[0]);
        if (case_detections < 12)
            fatal("the clipped test needs the twelve detections of case clipped");
        for (int d = 0; d < 12; d++)
            if (detection_clipped(d) !== (d inside {0, 2, 4, 6, 8, 9, 10, 11}))
                fatal($sformatf("case %s: detection %0d has CLIPPED %0b", case_name, d, detection_clipped(d)));
        reg_write(CTRL, 32'h1);

        // all twelve once, clipped and clean in turn at first
        sink_mode = SINK_RANDOM;
        for (int d = 0; d < case_detections; d++)
            enqueue(d);
        wait_drained("clipped and clean detections");

        // Clipped D0 is held at the output while clean D1, clipped D2 and the rest come in.
        // D3 and D4 can only enter once D1 and D2 have calibrated and freed their halves, and
        // D2 starts only after the search of D1, so both overlap the held packet.
        sink_mode = SINK_STOP;
        first = send_count;
        packets_before = packets_done;
        for (int d = 0; d < 5; d++)
            enqueue(d);
        wait_pk_valid("clipped detection 0 behind a stopped output");
        held_from = clk_cycle;
        if (sampled_pk_tuser !== detection_tuser[0] || sampled_pk_tdata[CLIPPED_BIT] !== 1'b1)
            fail($sformatf("held packet: TUSER %04h, %s; expected detection 0 with CLIPPED", sampled_pk_tuser,
                           describe(sampled_pk_tdata)));
        wait_sent("detections behind a held clipped packet", 15000);
        if (packets_done != packets_before || packet_open || sampled_pk_tvalid !== 1'b1 || sampled_pk_tuser !== detection_tuser[0])
            fail("the packet of detection 0 was not held while the next detections came in");
        if (send_done_cycle[first + 3] <= held_from || send_done_cycle[first + 4] <= held_from)
            fail($sformatf("detections 3 and 4 were in before the held packet (cycles %0d, %0d, packet from %0d)",
                           send_done_cycle[first + 3], send_done_cycle[first + 4], held_from));
        $display("packet of detection 0 held from clk cycle %0d, detections 1 to 4 taken by cycle %0d", held_from,
                 send_done_cycle[first + 4]);
        wait_clk(500);
        sink_mode = SINK_ALWAYS;
        wait_drained("detections behind a held clipped packet");

        // compute reset while the packet of clipped D6 waits, then clean D7
        sink_mode = SINK_STOP;
        enqueue(6);
        wait_pk_valid("clipped detection 6");
        wait_clk(20);
        compute_reset_pulse("with a clipped packet waiting");
        sink_mode = SINK_ALWAYS;
        enqueue(7);
        wait_drained("clean detection after a dropped clipped packet");

        // compute reset while clipped D9 runs its FFT, after calibration has set the flag
        enqueue(9);
        wait_sent("clipped detection 9", 4000);
        wait_clk(700);
        if (sampled_pk_tvalid === 1'b1 || packet_open)
            fail("detection 9 finished before the compute reset");
        compute_reset_pulse("during a clipped detection");
        enqueue(3);
        wait_drained("clean detection after a dropped clipped detection");
        end_checks();
    endtask

    // Compute resets at random times over detections of the run's cases in turn. Every choice,
    // the output stalls included, comes from +seed and not from the simulator's own random
    // numbers, which gate-level runs reseed, so the test repeats exactly when it runs first.
    localparam int RANDOM_DETECTIONS = 32;

    function automatic int in_flight();
        return expect_count - expect_next + send_count - send_next;
    endfunction

    task automatic test_reset_random();
        int first_entry;
        int first_drive;
        int planned;
        int resets;
        int detection;
        int counts [0:4];
        longint next_reset;
        string output_text;
        void'($value$plusargs("seed=%d", seed));
        test_random_state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h0000_0001);
        sink_random_state = xorshift(test_random_state ^ 32'h5A5A_A5A5);
        if (test_random_state == 32'h0 || sink_random_state == 32'h0)
            fatal($sformatf("seed %0d gives a zero random state", seed));
        $display("reset_random: seed %0d", seed);
        wait_drained("before the random resets");
        report_sends = 1'b1;
        input_stall = 0;
        first_entry = send_count;
        first_drive = drives_started;
        resets = 0;
        for (int segment = 0; segment < case_count; segment++) begin
            program_case(case_list[segment]);
            reg_write(CTRL, 32'h1);
            // pk_tready stalls in every other case
            sink_mode = SINK_SEEDED;
            output_text = "random";
            if (segment % 2 == 1) begin
                sink_mode = SINK_ALWAYS;
                output_text = "always 1";
            end
            planned = first_drive + (RANDOM_DETECTIONS * (segment + 1) + case_count - 1) / case_count;
            $display("reset_random: case %s, %0d detections, pk_tready %s", case_name, planned - drives_started, output_text);

            // resets go on until the last detection of the case is out or dropped
            next_reset = clk_cycle + 500 + test_draw(4000);
            while (drives_started < planned || !drained()) begin
                if (drives_started < planned && in_flight() < 1 + test_draw(3)) begin
                    detection = test_draw(case_detections);
                    for (int i = 0; i < case_detections && dropped[detection]; i++)
                        detection = (detection + 1) % case_detections;
                    enqueue(detection);
                end
                if (clk_cycle >= next_reset) begin
                    reset_low_cycles = 3 + test_draw(22);
                    resets++;
                    after_compute_reset($sformatf("%0d of the random run", resets), 1'b0);
                    next_reset = clk_cycle + 2500 + test_draw(5000);
                end
                wait_clk(1 + test_draw(150));
            end
            verify_memory_part({"readback after the random resets on case ", case_name});
        end
        foreach (counts[i])
            counts[i] = 0;
        for (int i = first_entry; i < send_count; i++)
            counts[send_result[i]]++;
        $display("reset_random: seed %0d, %0d compute resets, %0d detections sent: %0d packets, %0d dropped, %0d cut; %0d not sent",
                 seed, resets, drives_started - first_drive, counts[RESULT_PACKET], counts[RESULT_DROPPED], counts[RESULT_CUT],
                 counts[RESULT_CANCELLED]);
        if (counts[RESULT_PENDING] != 0 || counts[RESULT_PACKET] + counts[RESULT_DROPPED] + counts[RESULT_CUT] != drives_started - first_drive)
            fail("random resets: the outcomes do not add up to the detections sent");
        report_sends = 1'b0;
        end_checks();
    endtask

    // WARM RESETS
    // A short fabric reset with a compute reset close behind it, and a compute reset with a short
    // fabric reset in its round trip with the fabric. Each trial starts from a counted packet, an
    // input error, ENABLE 1 and THRESHOLD away from its default. A fabric drives hresetn just
    // after an hclk edge H0. The bench changes it at the falling edge after H0, which the slave
    // cannot tell apart, and counts the clk edges from H0.
    localparam int WARM_FABRIC_THEN_COMPUTE = 0;
    localparam int WARM_COMPUTE_THEN_FABRIC = 1;
    localparam int WARM_FABRIC_LONGEST = 3;        // hclk edges that sample hresetn low
    localparam int WARM_AFTER_FIRST = 2;           // rst_n falls after clk edge k from H0
    localparam int WARM_AFTER_LAST = 8;
    localparam int WARM_COMPUTE_CYCLES = 4;
    localparam int WARM_COMPUTE_SHORTEST = 3;
    localparam int WARM_COMPUTE_LONGEST = 4;
    localparam int WARM_OFFSET_LAST = 10;          // hclk edges from the first after rst_n rises to H0
    localparam int WARM_CHECK_HCLK = 40;           // from H0 to the register reads
    localparam int WARM_SHORT_BEATS = 3;
    localparam logic [15:0] WARM_THRESHOLD = 16'h1234;
    localparam int WARM_STATUS_POLLS = 100;

    int   warm_trials = 0;
    int   warm_failures = 0;
    int   warm_missed = 0;
    logic warm_bad = 1'b0;

    // RESET EDGES
    // The edges that sampled each reset low in its last pulse
    longint fabric_low_first = 0;
    int     fabric_low_edges = 0;
    logic   fabric_high_before = 1'b1;
    longint compute_low_first = 0;
    int     compute_low_edges = 0;
    logic   compute_high_before = 1'b1;

    always @(posedge hclk) begin
        if (hresetn !== 1'b1) begin
            if (fabric_high_before) begin
                fabric_low_first = hclk_edges;
                fabric_low_edges = 0;
            end
            fabric_low_edges++;
        end
        fabric_high_before = (hresetn === 1'b1);
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            if (compute_high_before) begin
                compute_low_first = clk_edges;
                compute_low_edges = 0;
            end
            compute_low_edges++;
        end
        compute_high_before = (rst_n === 1'b1);
    end

    function automatic longint first_clk_edge_after(input longint time_ps);
        if (time_ps < clk_edge_time(1))
            return 1;
        return (time_ps - clk_edge_time(1)) / clk_period_ps + 2;
    endfunction

    // PHASE
    // A trial's outcome depends on where the hclk edges fall between the clk edges. Each trial is
    // anchored at an hclk edge that lies in the middle half of the widest gap left by the places
    // where it, or one of the edges from WARM_PHASE_BEFORE before it to WARM_PHASE_AFTER after it,
    // would meet a clk edge. All trials then see the same order of edges, and no hclk edge in that
    // span meets a clk edge.
    localparam int WARM_PHASE_BEFORE = 2;
    localparam int WARM_PHASE_AFTER = 24;
    localparam int WARM_PHASE_SEARCH = 4000;
    longint warm_phase_low = 0;     // ps from the last clk edge at or before the anchor
    longint warm_phase_high = 0;

    function automatic longint clk_phase(input longint hclk_edge);
        longint offset;
        offset = (hclk_edge_time(hclk_edge) - clk_edge_time(1)) % clk_period_ps;
        return (offset < 0) ? offset + clk_period_ps : offset;
    endfunction

    task automatic warm_phase_window();
        longint places [0:WARM_PHASE_BEFORE+WARM_PHASE_AFTER];
        longint place;
        longint gap;
        longint widest;
        longint start;
        int count;
        count = WARM_PHASE_BEFORE + WARM_PHASE_AFTER + 1;
        for (int j = -WARM_PHASE_BEFORE; j <= WARM_PHASE_AFTER; j++) begin
            place = (-longint'(j) * hclk_period_ps) % clk_period_ps;
            places[j + WARM_PHASE_BEFORE] = (place < 0) ? place + clk_period_ps : place;
        end
        for (int i = 1; i < count; i++)
            for (int j = i; j > 0 && places[j - 1] > places[j]; j--) begin
                place = places[j];
                places[j] = places[j - 1];
                places[j - 1] = place;
            end
        widest = 0;
        start = 0;
        for (int i = 0; i < count; i++) begin
            gap = ((i + 1 < count) ? places[i + 1] : places[0] + clk_period_ps) - places[i];
            if (gap > widest) begin
                widest = gap;
                start = places[i];
            end
        end
        warm_phase_low = start + widest / 4;
        warm_phase_high = start + widest - widest / 4;
        $display("warm reset: anchors at %0d to %0d ps after a clk edge (modulo %0d ps), in a gap of %0d ps", warm_phase_low,
                 warm_phase_high, clk_period_ps, widest);
    endtask

    task automatic warm_anchor(input longint first, input string what, output longint anchor);
        longint phase;
        for (anchor = first; anchor < first + WARM_PHASE_SEARCH; anchor++) begin
            phase = clk_phase(anchor);
            if (phase < warm_phase_low)
                phase += clk_period_ps;
            if (phase <= warm_phase_high)
                return;
        end
        fatal($sformatf("%s: no hclk edge in the phase window within %0d edges", what, WARM_PHASE_SEARCH));
    endtask

    task automatic warm_fail(input string message);
        fail(message);
        warm_bad = 1'b1;
    endtask

    // A packet after a fabric reset, which DETECTIONS must count as the first
    task automatic warm_counted_packet(input int detection, input string what, output logic counted,
                                       output logic [31:0] detections, output logic [31:0] status);
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        enqueue(detection);
        wait_drained({what, ": packet"});
        wait_hclk(DETECTIONS_LAG_HCLK);
        u_ahb.clear();
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.run();
        detections = u_ahb.result_rdata[0];
        status = u_ahb.result_rdata[1];
        counted = !u_ahb.result_error[0] && !u_ahb.result_error[1] && detections === 32'h1 && status === 32'h0
                  && packets_since_fabric_reset == 1 && packets_in_fabric_window == 0;
    endtask

    // Before a trial that follows a failed one, a fabric reset alone, a clear of both status bits
    // and a counted packet
    task automatic warm_recover(input int detection, input string what, output logic counted);
        logic [31:0] detections;
        logic [31:0] status;
        u_ahb.fabric_reset(2);
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        wait_hclk(WARM_CHECK_HCLK);
        status_wait(32'h2, 32'h0, WARM_STATUS_POLLS, {what, ": COMPUTE_RESET before the trial"});
        reg_write(STATUS, 32'hC);
        warm_counted_packet(detection, what, counted, detections, status);
        $display("%s: fabric reset alone before the trial, then DETECTIONS %08h, STATUS %08h after a packet", what,
                 detections, status);
    endtask

    // One trial. hresetn is sampled low at fabric_cycles hclk edges from the one after H0, and
    // rst_n at compute_cycles clk edges from compute_edge.
    task automatic warm_trial(input int kind, input int index, input int fabric_cycles, input int compute_cycles,
                              input int place, inout logic ready);
        string what;
        string timing;
        string verdict;
        string memory;
        longint anchor;
        longint fabric_edge;
        longint compute_edge;
        longint last_low;
        logic [31:0] data;
        logic [31:0] registers [0:3];
        logic [31:0] detections;
        logic [31:0] status;
        logic counted;
        logic aimed;
        int polls;
        int tap;
        int grid;
        warm_trials++;
        warm_bad = 1'b0;
        what = $sformatf("warm reset %0d", index);
        if (!ready)
            warm_recover(index % case_detections, what, ready);
        if (!ready) begin
            warm_missed++;
            fail($sformatf("%s could not be carried out: no packet counted as the first after a fabric reset", what));
            return;
        end

        // INPUT ERROR
        // THRESHOLD is written first, so that its push to the compute side ends before the resets.
        reg_write(THRESHOLD, {16'h0, WARM_THRESHOLD});
        enqueue(index % case_detections, KIND_SHORT, WARM_SHORT_BEATS);
        wait_sent({what, ": short packet"});
        wait_clk(40);
        reg_read(STATUS, data);
        if (data !== 32'h4) begin
            warm_missed++;
            ready = 1'b0;
            fail($sformatf("%s could not be carried out: STATUS %08h after a %0d-beat packet, expected 00000004", what, data,
                           WARM_SHORT_BEATS));
            return;
        end

        // AIM
        // With the compute reset first, rst_n rises at the falling clk edge just before the
        // anchor, which is then the first hclk edge after the rise.
        if (kind == WARM_FABRIC_THEN_COMPUTE) begin
            warm_anchor(hclk_edges + 3, what, anchor);
            fabric_edge = anchor;
            compute_edge = first_clk_edge_after(hclk_edge_time(fabric_edge)) + place;
            timing = $sformatf("hresetn low %0d hclk cycle%s, rst_n falling after clk edge k = %0d from H0 and low %0d cycles",
                               fabric_cycles, (fabric_cycles == 1) ? "" : "s", place, compute_cycles);
        end else begin
            warm_anchor(hclk_edges + 16, what, anchor);
            last_low = (hclk_edge_time(anchor) - 1) / clk_period_ps;
            compute_edge = last_low - compute_cycles + 1;
            fabric_edge = anchor + place;
            timing = $sformatf("rst_n low %0d cycles, hresetn low %0d hclk cycle%s from hclk edge %0d after rst_n rises",
                               compute_cycles, fabric_cycles, (fabric_cycles == 1) ? "" : "s", place + 2);
        end

        // RESETS
        // reset_act_edge counts from the edge where the synchronized reset first acts
        reset_act_length = compute_cycles;
        reset_act_edge = compute_edge + 2;
        wait_hclk_edge(fabric_edge);
        u_ahb.fabric_reset(fabric_cycles);
        while (clk_edges < compute_edge + compute_cycles + 2 || hclk_edges < fabric_edge + fabric_cycles + 1)
            @(posedge clk);
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        aimed = (fabric_low_first == fabric_edge + 1 && fabric_low_edges == fabric_cycles && compute_low_first == compute_edge
                 && compute_low_edges == compute_cycles);
        if (!aimed) begin
            warm_missed++;
            ready = 1'b0;
            fail($sformatf("%s could not be carried out: hresetn sampled low at %0d hclk edges from %0d, aimed at %0d from %0d; rst_n at %0d clk edges from %0d, aimed at %0d from %0d",
                           what, fabric_low_edges, fabric_low_first, fabric_cycles, fabric_edge + 1, compute_low_edges,
                           compute_low_first, compute_cycles, compute_edge));
            return;
        end

        // REGISTERS
        wait_hclk_edge(fabric_edge + WARM_CHECK_HCLK);
        u_ahb.clear();
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 4; i++) begin
            registers[i] = u_ahb.result_rdata[i];
            if (u_ahb.result_error[i])
                warm_fail($sformatf("%s: read of 0x%04h got ERROR", what, u_ahb.command_address[i]));
        end
        if (registers[0] !== 32'h0)
            warm_fail($sformatf("%s: DETECTIONS reads %08h, expected 0", what, registers[0]));
        if ((registers[1] & ~32'h2) !== 32'h0)
            warm_fail($sformatf("%s: STATUS reads %08h, expected 0 apart from COMPUTE_RESET", what, registers[1]));
        if (registers[2] !== 32'h0 || registers[3] !== 32'h0100)
            warm_fail($sformatf("%s: CTRL reads %08h and THRESHOLD %08h, expected 0 and 00000100", what, registers[2],
                                registers[3]));

        // COMPUTE_RESET stays set until the fabric has seen the reset end, so it may still show.
        polls = 0;
        data = registers[1];
        while (data[1] !== 1'b0 && polls < WARM_STATUS_POLLS) begin
            reg_read(STATUS, data);
            polls++;
        end
        if (data[1] !== 1'b0)
            warm_fail($sformatf("%s: STATUS.COMPUTE_RESET still set after %0d more reads (%08h)", what, polls, data));

        // MEMORIES
        tap = (97 * index + 5) % TAP_WORDS;
        grid = (13 * index + 2) % GRID_WORDS;
        u_ahb.clear();
        u_ahb.push(tap_address(tap), 1'b0, loaded_taps[tap]);
        u_ahb.push(grid_address(grid), 1'b0, loaded_grid[grid]);
        u_ahb.push(tap_address(tap), 1'b1, ~loaded_taps[tap]);
        u_ahb.push(tap_address(tap), 1'b0, ~loaded_taps[tap]);
        u_ahb.push(tap_address(tap), 1'b1, loaded_taps[tap]);
        u_ahb.push(tap_address(tap), 1'b0, loaded_taps[tap]);
        u_ahb.run();
        memory = "OKAY with the right data";
        for (int i = 0; i < u_ahb.count; i++)
            if (u_ahb.result_error[i] || (!u_ahb.command_write[i] && u_ahb.result_rdata[i] !== u_ahb.command_wdata[i])) begin
                warm_fail($sformatf("%s: %s of 0x%04h: %s, %08h, expected OKAY%s", what, u_ahb.command_write[i] ? "write" : "read",
                                    u_ahb.command_address[i], response_name(u_ahb.result_error[i]), u_ahb.result_rdata[i],
                                    u_ahb.command_write[i] ? "" : $sformatf(" and %08h", u_ahb.command_wdata[i])));
                memory = "FAILED";
            end

        // NEXT PACKET
        warm_counted_packet((index + 1) % case_detections, what, counted, detections, status);
        if (detections !== 32'h1)
            warm_fail($sformatf("%s: DETECTIONS reads %08h after the next packet, expected 1", what, detections));
        if (status !== 32'h0)
            warm_fail($sformatf("%s: STATUS reads %08h after the next packet, expected 0", what, status));
        ready = counted && !warm_bad;

        verdict = "pass";
        if (warm_bad) begin
            verdict = "FAIL";
            warm_failures++;
        end
        $display("%s: %s; anchor hclk edge %0d at %0d ps after a clk edge, hresetn low at hclk edges %0d to %0d, rst_n low at clk edges %0d to %0d; %0d hclk cycles after H0 DETECTIONS %08h STATUS %08h CTRL %08h THRESHOLD %08h, COMPUTE_RESET clear after %0d more reads; tap %0d and grid %0d %s; next packet DETECTIONS %08h STATUS %08h: %s",
                 what, timing, anchor, clk_phase(anchor), fabric_edge + 1, fabric_edge + fabric_cycles, compute_edge,
                 compute_edge + compute_cycles - 1, WARM_CHECK_HCLK, registers[0], registers[1], registers[2], registers[3],
                 polls, tap, grid, memory, detections, status, verdict);
    endtask

    task automatic test_warm_reset();
        logic ready;
        logic [31:0] detections;
        logic [31:0] status;
        int index;
        int expected;
        program_case(case_list[0]);
        warm_phase_window();
        warm_counted_packet(0, "warm reset: first packet", ready, detections, status);
        index = 0;
        for (int fabric_cycles = 1; fabric_cycles <= WARM_FABRIC_LONGEST; fabric_cycles++)
            for (int place = WARM_AFTER_FIRST; place <= WARM_AFTER_LAST; place++) begin
                warm_trial(WARM_FABRIC_THEN_COMPUTE, index, fabric_cycles, WARM_COMPUTE_CYCLES, place, ready);
                index++;
            end

        // Each offset takes both compute reset lengths, and the fabric reset lengths turn over
        // so that every pair of lengths comes up.
        for (int offset = 0; offset <= WARM_OFFSET_LAST; offset++)
            for (int compute_cycles = WARM_COMPUTE_SHORTEST; compute_cycles <= WARM_COMPUTE_LONGEST; compute_cycles++) begin
                warm_trial(WARM_COMPUTE_THEN_FABRIC, index, 1 + (2 * offset + compute_cycles - WARM_COMPUTE_SHORTEST) % 3,
                           compute_cycles, offset, ready);
                index++;
            end

        // SUMMARY
        expected = WARM_FABRIC_LONGEST * (WARM_AFTER_LAST - WARM_AFTER_FIRST + 1)
                   + (WARM_OFFSET_LAST + 1) * (WARM_COMPUTE_LONGEST - WARM_COMPUTE_SHORTEST + 1);
        $display("warm reset: %0d trials, %0d failed, %0d could not be carried out", warm_trials, warm_failures, warm_missed);
        if (warm_trials != expected)
            fail($sformatf("warm reset: %0d trials run, expected %0d", warm_trials, expected));
        if (warm_missed > 0)
            fail($sformatf("warm reset: %0d trials could not be carried out", warm_missed));
        end_checks();
    endtask

    // DOUBLE COMPUTE RESETS
    // Two compute resets close together while the fabric streams memory accesses and writes of
    // CTRL and THRESHOLD. The second falls anywhere from inside the first one's round trip with the
    // fabric to well after it. A read answered OKAY must return a value that its word can hold,
    // a write answered OKAY must be done, and one answered ERROR may or may not be.
    localparam int DOUBLE_GAP_FIRST = 1;           // rst_n high between the resets, clk cycles
    localparam int DOUBLE_GAP_LAST = 20;
    localparam int DOUBLE_LENGTH_SHORTEST = 3;     // rst_n low, clk cycles
    localparam int DOUBLE_LENGTH_LONGEST = 8;
    localparam int DOUBLE_PHASES = 8;
    localparam int DOUBLE_PHASE_SEARCH = 4000;
    localparam int DOUBLE_AIM_LAST = 5;            // first reset into the write, clk edges
    localparam int DOUBLE_TAP_WORDS = 6;
    localparam int DOUBLE_WORDS = 8;               // six taps and two grid entries
    localparam int DOUBLE_WRITES = 3;              // writes of a word in a trial, at most
    localparam int DOUBLE_TRANSFERS = 40;
    localparam int DOUBLE_STATUS_POLLS = 100;
    localparam int DOUBLE_PACKET_CYCLES = 4000;
    localparam int DOUBLE_SETTLE_HCLK = 30;

    localparam int DOUBLE_READ = 0;
    localparam int DOUBLE_WRITE = 1;
    localparam int DOUBLE_REGISTER_READ = 2;
    localparam int DOUBLE_REGISTER_WRITE = 3;

    int          double_trials = 0;
    int          double_failures = 0;
    int          double_missed = 0;
    logic [31:0] double_random_state = 32'h1;
    logic [15:0] double_threshold = 16'h0100;

    // words in play
    logic [15:0] double_address [0:DOUBLE_WORDS-1];
    logic [31:0] double_loaded [0:DOUBLE_WORDS-1];
    logic [31:0] double_values [0:DOUBLE_WORDS-1][0:DOUBLE_WRITES];
    int          double_choices [0:DOUBLE_WORDS-1];
    int          double_written [0:DOUBLE_WORDS-1];

    // transfers of the list
    int          double_kind [0:DOUBLE_TRANSFERS-1];
    int          double_word [0:DOUBLE_TRANSFERS-1];
    logic [31:0] double_expected [0:DOUBLE_TRANSFERS-1];

    function automatic int double_draw(input int range);
        double_random_state = xorshift(double_random_state);
        return int'(double_random_state % range);
    endfunction

    function automatic string double_word_name(input int word);
        int line;
        line = int'(double_address[word] - TAPS) / 4;
        if (double_address[word] >= GRID)
            return $sformatf("grid entry %0d", int'(double_address[word] - GRID) / 4);
        return $sformatf("tap %0d of channel %0d", line % 8, line / 8);
    endfunction

    function automatic string double_choice_text(input int word);
        string text;
        text = $sformatf("%08h", double_values[word][0]);
        for (int i = 1; i < double_choices[word]; i++)
            text = {text, $sformatf(" or %08h", double_values[word][i])};
        return text;
    endfunction

    function automatic logic double_holds(input int word, input logic [31:0] value);
        for (int i = 0; i < double_choices[word]; i++)
            if (double_values[word][i] === value)
                return 1'b1;
        return 1'b0;
    endfunction

    // ERROR keeps both values
    function automatic void double_note_write(input int word, input logic [31:0] value, input logic error);
        if (!error) begin
            double_values[word][0] = value;
            double_choices[word] = 1;
        end else if (!double_holds(word, value)) begin
            double_values[word][double_choices[word]] = value;
            double_choices[word]++;
        end
    endfunction

    // random words, apart in memory
    task automatic double_pick_words();
        int line;
        logic fresh;
        for (int word = 0; word < DOUBLE_WORDS; word++) begin
            fresh = 1'b0;
            while (!fresh) begin
                if (word < DOUBLE_TAP_WORDS) begin
                    line = double_draw(TAP_WORDS);
                    double_address[word] = tap_address(line);
                    double_loaded[word] = loaded_taps[line];
                end else begin
                    line = double_draw(GRID_WORDS);
                    double_address[word] = grid_address(line);
                    double_loaded[word] = loaded_grid[line];
                end
                fresh = 1'b1;
                for (int other = 0; other < word; other++)
                    if ((double_address[other] & ~16'h4) == (double_address[word] & ~16'h4))
                        fresh = 1'b0;
            end
        end
    endtask

    // distinct values first
    task automatic double_fill_words(output logic done);
        u_ahb.clear();
        for (int word = 0; word < DOUBLE_WORDS; word++) begin
            double_values[word][0] = {double_draw(65536), 16'(word)} ^ 32'hA5A5_0000;
            double_choices[word] = 1;
            double_written[word] = 0;
            u_ahb.push(double_address[word], 1'b1, double_values[word][0]);
        end
        u_ahb.run();
        done = 1'b1;
        for (int i = 0; i < u_ahb.count; i++)
            if (u_ahb.result_error[i])
                done = 1'b0;
    endtask

    // list from a tap write on
    task automatic double_make_list();
        int draw;
        int word;
        int previous_read;
        logic [15:0] threshold;
        u_ahb.clear();
        previous_read = -1;
        threshold = double_threshold;
        for (int i = 0; i < DOUBLE_TRANSFERS; i++) begin
            draw = (i == 0) ? 15 : double_draw(100);
            word = double_draw(DOUBLE_WORDS);
            if (draw >= 15 && draw < 35 && double_written[word] >= DOUBLE_WRITES)
                draw = 35;
            if (draw >= 35 && word == previous_read)
                word = (word + 1 + double_draw(DOUBLE_WORDS - 1)) % DOUBLE_WORDS;
            double_word[i] = word;
            if (draw < 3) begin
                double_kind[i] = DOUBLE_REGISTER_WRITE;
                double_expected[i] = 32'h1;
                u_ahb.push(CTRL, 1'b1, 32'h1);
            end else if (draw < 7) begin
                double_kind[i] = DOUBLE_REGISTER_WRITE;
                threshold = double_draw(2) ? 16'hFFFF : case_threshold;
                double_expected[i] = {16'h0, threshold};
                u_ahb.push(THRESHOLD, 1'b1, {16'h0, threshold});
            end else if (draw < 9) begin
                double_kind[i] = DOUBLE_REGISTER_READ;
                double_expected[i] = 32'h1;
                u_ahb.push(CTRL, 1'b0, 32'h0);
            end else if (draw < 11) begin
                double_kind[i] = DOUBLE_REGISTER_READ;
                double_expected[i] = {16'h0, threshold};
                u_ahb.push(THRESHOLD, 1'b0, 32'h0);
            end else if (draw < 15) begin
                double_kind[i] = DOUBLE_REGISTER_READ;
                double_expected[i] = 32'h0;
                u_ahb.push(STATUS, 1'b0, 32'h0);
            end else if (draw < 35) begin
                double_kind[i] = DOUBLE_WRITE;
                double_expected[i] = {double_draw(65536), double_draw(65536)};
                double_written[word]++;
                u_ahb.push(double_address[word], 1'b1, double_expected[i]);
            end else begin
                double_kind[i] = DOUBLE_READ;
                previous_read = word;
                u_ahb.push(double_address[word], 1'b0, 32'h0);
            end
        end
        double_threshold = threshold;
    endtask

    // checks in list order
    task automatic double_check_list(input string what, input longint start, input longint second_low_last,
                                     output int reads_okay, output int reads_after, output int reads_error,
                                     output int writes_error, output int flags_seen, output longint end_edge);
        longint edge_number;
        longint clk_edge;
        logic [31:0] data;
        int last_word;
        logic error;
        int word;
        string note;
        edge_number = start;
        last_word = -1;
        reads_okay = 0;
        reads_after = 0;
        reads_error = 0;
        writes_error = 0;
        flags_seen = 0;
        for (int i = 0; i < u_ahb.count; i++) begin
            // each data phase takes one cycle and its waits
            edge_number += 1 + u_ahb.result_waits[i];
            clk_edge = first_clk_edge_after(hclk_edge_time(edge_number)) - 1;
            data = u_ahb.result_rdata[i];
            error = u_ahb.result_error[i];
            word = double_word[i];
            case (double_kind[i])
                DOUBLE_READ: begin
                    if (error) begin
                        reads_error++;
                    end else begin
                        reads_okay++;
                        if (clk_edge > second_low_last)
                            reads_after++;
                        if (!double_holds(word, data)) begin
                            note = "";
                            if (last_word >= 0 && double_holds(last_word, data))
                                note = ", the data of the read before it";
                            fail($sformatf("%s: read of 0x%04h (%s) ended OKAY at hclk edge %0d (clk edge %0d, %0d after the second reset's last low edge) with %08h, but the word holds %s%s",
                                           what, double_address[word], double_word_name(word), edge_number, clk_edge,
                                           clk_edge - second_low_last, data, double_choice_text(word), note));
                        end else begin
                            double_values[word][0] = data;
                            double_choices[word] = 1;
                        end
                        last_word = word;
                    end
                end
                DOUBLE_WRITE: begin
                    if (error)
                        writes_error++;
                    double_note_write(word, double_expected[i], error);
                end
                DOUBLE_REGISTER_WRITE: begin
                    if (error)
                        fail($sformatf("%s: write of 0x%04h at hclk edge %0d got ERROR", what, u_ahb.command_address[i], edge_number));
                end
                default: begin
                    if (u_ahb.command_address[i] == STATUS) begin
                        if (data[1] === 1'b1)
                            flags_seen++;
                        if (error || (data & 32'h5) !== 32'h0)
                            fail($sformatf("%s: STATUS reads %08h with %s at hclk edge %0d, expected BUSY and PACKET_ERROR at 0",
                                           what, data, response_name(error), edge_number));
                    end else if (error || data !== double_expected[i]) begin
                        fail($sformatf("%s: 0x%04h reads %08h with %s at hclk edge %0d, expected %08h", what,
                                       u_ahb.command_address[i], data, response_name(error), edge_number, double_expected[i]));
                    end
                end
            endcase
        end
        end_edge = clk_edge;
    endtask

    // read, restore, read back
    task automatic double_restore_words(input string what);
        u_ahb.clear();
        for (int word = 0; word < DOUBLE_WORDS; word++) begin
            u_ahb.push(double_address[word], 1'b0, 32'h0);
            u_ahb.push(double_address[word], 1'b1, double_loaded[word]);
            u_ahb.push(double_address[word], 1'b0, 32'h0);
        end
        u_ahb.run();
        for (int word = 0; word < DOUBLE_WORDS; word++) begin
            if (u_ahb.result_error[3 * word] || !double_holds(word, u_ahb.result_rdata[3 * word]))
                fail($sformatf("%s: after the resets 0x%04h (%s) reads %08h with %s, expected %s", what, double_address[word],
                               double_word_name(word), u_ahb.result_rdata[3 * word], response_name(u_ahb.result_error[3 * word]),
                               double_choice_text(word)));
            if (u_ahb.result_error[3 * word + 1])
                fail($sformatf("%s: after the resets a write of 0x%04h got ERROR", what, double_address[word]));
            if (u_ahb.result_error[3 * word + 2] || u_ahb.result_rdata[3 * word + 2] !== double_loaded[word])
                fail($sformatf("%s: after the resets 0x%04h (%s) reads %08h with %s after writing %08h", what,
                               double_address[word], double_word_name(word), u_ahb.result_rdata[3 * word + 2],
                               response_name(u_ahb.result_error[3 * word + 2]), double_loaded[word]));
        end
    endtask

    // packet with the shown THRESHOLD
    task automatic double_packet(input int detection, input string what);
        longint limit;
        enqueue(detection, KIND_NORMAL, 0, double_threshold == 16'hFFFF);
        limit = clk_cycle + DOUBLE_PACKET_CYCLES;
        while (!drained() && clk_cycle < limit)
            @(posedge clk);
        if (!drained()) begin
            fail($sformatf("%s: no packet %0d cycles after its detection with CTRL at 1", what, DOUBLE_PACKET_CYCLES));
            reg_write(CTRL, 32'h1);
            wait_drained({what, ": packet after CTRL is written again"});
        end
    endtask

    // first hclk edge in the phase
    task automatic double_anchor(input longint first, input int phase, input string what, output longint anchor);
        for (anchor = first; anchor < first + DOUBLE_PHASE_SEARCH; anchor++)
            if (clk_phase(anchor) * DOUBLE_PHASES / clk_period_ps == phase)
                return;
        fatal($sformatf("%s: no hclk edge in phase %0d of %0d within %0d edges", what, phase, DOUBLE_PHASES, DOUBLE_PHASE_SEARCH));
    endtask

    // One trial. rst_n is low for first_cycles, high for gap cycles and low for second_cycles. The
    // first reset acts aim clk edges after the first edge at which the compute side can take the
    // request of the list's first transfer, a tap write, so it meets the write while it is served.
    task automatic double_trial(input int index, input int phase, input int aim, input int first_cycles, input int gap,
                                input int second_cycles);
        string what;
        string verdict;
        longint anchor;
        longint first_act;
        longint second_act;
        logic [31:0] data;
        logic [31:0] ctrl;
        logic [31:0] threshold;
        logic done;
        logic aimed;
        int first_low_edges;
        longint first_low_first;
        int errors_before;
        int reads_okay;
        int reads_after;
        longint end_edge;
        int reads_error;
        int writes_error;
        int flags_seen;
        int polls;
        double_trials++;
        errors_before = errors + u_ahb.protocol_errors;
        what = $sformatf("double reset %0d", index);

        // WORDS
        double_pick_words();
        double_fill_words(done);
        if (!done) begin
            double_missed++;
            fail($sformatf("%s could not be carried out: a write of the words in play got ERROR", what));
            return;
        end
        double_make_list();
        wait_hclk(DOUBLE_SETTLE_HCLK);

        // AIM
        // The list's first address phase is sampled at the anchor's next edge, and the write's
        // request rises one edge later. It passes two clk flops before the compute side can take it.
        double_anchor(hclk_edges + 8, phase, what, anchor);
        first_act = first_clk_edge_after(hclk_edge_time(anchor + 2)) + 2 + aim;
        second_act = first_act + first_cycles + gap;
        wait_hclk_edge(anchor - 4);
        reset_act_length = first_cycles;
        reset_act_edge = first_act;

        // RESETS
        fork
            begin
                wait_hclk_edge(anchor);
                u_ahb.run();
            end
            begin
                while (reset_act_edge != 0)
                    @(posedge clk);
                reset_act_length = second_cycles;
                reset_act_edge = second_act;
                while (clk_edges < first_act - 2 + first_cycles)
                    @(negedge clk);
                first_low_first = compute_low_first;
                first_low_edges = compute_low_edges;
                while (clk_edges < second_act - 2 + second_cycles)
                    @(negedge clk);
            end
        join
        aimed = (first_low_first == first_act - 2 && first_low_edges == first_cycles && compute_low_first == second_act - 2
                 && compute_low_edges == second_cycles);
        if (!aimed) begin
            double_missed++;
            fail($sformatf("%s could not be carried out: rst_n sampled low at %0d clk edges from %0d and %0d from %0d, aimed at %0d from %0d and %0d from %0d",
                           what, first_low_edges, first_low_first, compute_low_edges, compute_low_first, first_cycles,
                           first_act - 2, second_cycles, second_act - 2));
        end
        double_check_list(what, anchor + 1, second_act - 3 + second_cycles, reads_okay, reads_after, reads_error, writes_error,
                          flags_seen, end_edge);
        if (end_edge <= second_act - 3 + second_cycles) begin
            double_missed++;
            fail($sformatf("%s could not be carried out: the list ended at clk edge %0d, before the second reset", what, end_edge));
        end

        // AFTER THE RESETS
        polls = 0;
        data = 32'h2;
        while (data[1] !== 1'b0 && polls < DOUBLE_STATUS_POLLS) begin
            reg_read(STATUS, data);
            polls++;
        end
        if (data[1] !== 1'b0)
            fail($sformatf("%s: STATUS.COMPUTE_RESET still set after %0d reads (%08h)", what, polls, data));
        reg_read(CTRL, ctrl);
        reg_read(THRESHOLD, threshold);
        if (ctrl !== 32'h1 || threshold !== {16'h0, double_threshold})
            fail($sformatf("%s: CTRL reads %08h and THRESHOLD %08h, expected 00000001 and %08h", what, ctrl, threshold,
                           {16'h0, double_threshold}));
        double_restore_words(what);
        double_packet(index % case_detections, what);

        verdict = "pass";
        if (errors + u_ahb.protocol_errors != errors_before) begin
            verdict = "FAIL";
            double_failures++;
        end
        $display("%s: rst_n low %0d, high %0d and low %0d clk cycles, the first acting %0d clk edges after the compute side can take the write, anchor hclk edge %0d at %0d ps after a clk edge; rst_n low at clk edges %0d to %0d and %0d to %0d; in the list %0d reads OKAY (%0d after the resets), %0d reads and %0d writes ERROR, COMPUTE_RESET in %0d reads of STATUS; THRESHOLD %04h: %s",
                 what, first_cycles, gap, second_cycles, aim, anchor, clk_phase(anchor), first_act - 2, first_act - 3 + first_cycles,
                 second_act - 2, second_act - 3 + second_cycles, reads_okay, reads_after, reads_error, writes_error,
                 flags_seen, double_threshold, verdict);
    endtask

    task automatic test_double_reset();
        int index;
        int first_cycles;
        int second_cycles;
        int expected;
        int lengths;
        double_random_state = xorshift(32'h85EB_CA6B);
        lengths = DOUBLE_LENGTH_LONGEST - DOUBLE_LENGTH_SHORTEST + 1;
        program_case(case_list[0]);
        double_threshold = case_threshold;
        sink_mode = SINK_ALWAYS;
        input_stall = 0;
        reg_write(CTRL, 32'h1);

        // The first reset's length changes with the phase. The second is 3 cycles long in half the
        // trials and 4 in a quarter, and runs through 5 to 8 in the rest.
        index = 0;
        for (int phase = 0; phase < DOUBLE_PHASES; phase++)
            for (int gap = DOUBLE_GAP_FIRST; gap <= DOUBLE_GAP_LAST; gap++) begin
                first_cycles = DOUBLE_LENGTH_SHORTEST + phase % lengths;
                second_cycles = DOUBLE_LENGTH_SHORTEST + index % 2;
                if (index % 4 == 3)
                    second_cycles = DOUBLE_LENGTH_SHORTEST + 2 + (index / 4) % (lengths - 2);
                double_trial(index, phase, (index + index / 6) % (DOUBLE_AIM_LAST + 1), first_cycles, gap, second_cycles);
                index++;
            end

        // SUMMARY
        expected = DOUBLE_PHASES * (DOUBLE_GAP_LAST - DOUBLE_GAP_FIRST + 1);
        $display("double reset: %0d trials, %0d failed, %0d could not be carried out", double_trials, double_failures, double_missed);
        if (double_trials != expected)
            fail($sformatf("double reset: %0d trials run, expected %0d", double_trials, expected));
        if (double_missed > 0)
            fail($sformatf("double reset: %0d trials could not be carried out", double_missed));
        end_checks();
    endtask

    // DOUBLE FABRIC RESETS
    // Two short fabric resets close together, the second in the first one's round trip with the
    // compute side or just after it, while a packet ends or an input error shows next to the
    // second. A packet whose last beat is taken before the hclk edge that first samples the second
    // reset low was sent before that reset, so DETECTIONS must read 0, and from that edge on 0 or 1.
    // An input error found before that edge must likewise leave PACKET_ERROR at 0.
    localparam int PAIR_PACKET = 0;                // a held packet's last beat
    localparam int PAIR_ERROR = 1;                 // the last beat of a short packet
    localparam int PAIR_FIRST_LONGEST = 2;         // hclk edges that sample the first reset low
    localparam int PAIR_GAP_FIRST = 1;             // hclk edges that sample hresetn high between them
    localparam int PAIR_GAP_LAST = 6;
    localparam int PAIR_SECOND_CYCLES = 1;
    // Offsets at odd multiples of 250 ps keep every beat clear of the second reset's edge, and each
    // 500-ps step puts the beat at a new place in the clk cycle at both periods.
    localparam int PAIR_OFFSET_FIRST_PS = -2750;   // last beat from the second reset's first low edge
    localparam int PAIR_OFFSET_LAST_PS = 2750;
    localparam int PAIR_OFFSET_STEP_PS = 500;
    localparam int PAIR_AIM_TOLERANCE_PS = 25;
    localparam int PAIR_SHORT_BEATS = 3;
    localparam int PAIR_SETTLE_HCLK = 30;
    localparam int PAIR_LEAD_HCLK = 2;
    localparam int PAIR_SEARCH_HCLK = 4000;
    localparam int PAIR_CHECK_HCLK = 40;           // from H0 to the register reads

    int pair_trials = 0;
    int pair_failures = 0;
    int pair_missed = 0;
    int pair_detections [0:MAX_DETECTIONS-1];
    int pair_detection_count = 0;

    // A lone fabric reset and a clear of both status bits, after a trial that failed or could not
    // be carried out
    task automatic pair_recover(input string what);
        u_ahb.fabric_reset(2);
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        wait_hclk(PAIR_CHECK_HCLK);
        reg_write(STATUS, 32'hC);
        reg_expect(DETECTIONS, 32'hFFFF_FFFF, 32'h0, {what, ": DETECTIONS after a fabric reset alone"});
        $display("%s: fabric reset alone after the trial before", what);
    endtask

    // The first anchor H0 whose second reset puts a usable clk edge within the tolerance of the
    // offset. Input beats are taken only every other edge, so spacing is 2 for them.
    task automatic pair_aim(input int first_cycles, input int gap, input longint offset, input longint parity_edge,
                            input int spacing, input string what, output longint anchor, output longint beat_edge);
        longint first;
        longint target;
        longint span;
        longint distance;
        first = hclk_edges + PAIR_LEAD_HCLK;
        span = spacing * clk_period_ps;
        for (anchor = first; anchor < first + PAIR_SEARCH_HCLK; anchor++) begin
            target = hclk_edge_time(anchor + first_cycles + gap + 1) + offset;
            beat_edge = parity_edge + spacing * ((target - clk_edge_time(parity_edge) + span / 2) / span);
            distance = clk_edge_time(beat_edge) - target;
            if (distance >= -PAIR_AIM_TOLERANCE_PS && distance <= PAIR_AIM_TOLERANCE_PS)
                return;
        end
        fatal($sformatf("%s: no clk edge %0d ps from the second reset within %0d hclk edges", what, offset, PAIR_SEARCH_HCLK));
    endtask

    // One trial. hresetn is low for first_cycles hclk edges from H1, high for gap edges and low for
    // one more, and the last beat is aimed at offset ps from that edge.
    task automatic pair_trial(input int index, input int kind, input int first_cycles, input int gap, input longint offset,
                              inout logic ready);
        string what;
        string source;
        string side;
        string detections_text;
        string status_text;
        string verdict;
        int entry;
        int detection;
        int errors_before;
        int first_low_edges;
        longint first_low_first;
        longint limit;
        longint anchor;
        longint second_edge;
        longint beat_edge;
        longint beat_offset;
        longint taken_edge;
        logic after;
        logic aimed;
        logic [31:0] data;
        logic [31:0] detections_allowed;
        logic [31:0] status_allowed;
        logic [31:0] registers [0:3];
        pair_trials++;
        errors_before = errors + u_ahb.protocol_errors;
        what = $sformatf("fabric double reset %0d", index);
        detection = pair_detections[index % pair_detection_count];
        if (!ready)
            pair_recover(what);
        ready = 1'b0;

        // START
        reg_write(STATUS, 32'hC);
        reg_write(THRESHOLD, 32'h0000_FFFF);
        reg_write(CTRL, 32'h1);
        reg_read(STATUS, data);
        if (data !== 32'h0) begin
            pair_missed++;
            fail($sformatf("%s could not be carried out: STATUS %08h before the resets, expected 00000000", what, data));
            return;
        end

        // HELD BEAT
        // The packet is the EMPTY beat, as THRESHOLD is FFFF, and waits at the output.
        entry = send_count;
        limit = clk_cycle + 8000;
        if (kind == PAIR_PACKET) begin
            source = "held packet";
            sink_mode = SINK_STOP;
            sink_beats = 0;
            enqueue(detection, KIND_NORMAL, 0, 1'b1);
            while (!(send_next == send_count && expect_next == expect_count - 1 && sampled_pk_tvalid === 1'b1
                     && sampled_pk_tlast === 1'b1 && sampled_pk_tuser === detection_tuser[detection]) && clk_cycle < limit)
                @(posedge clk);
            if (clk_cycle >= limit)
                fatal($sformatf("%s: the packet of detection %0d was never held at the output", what, detection));
        end else begin
            source = $sformatf("%0d-beat packet", PAIR_SHORT_BEATS);
            hold_entry = entry;
            hold_beat = -1;
            hold_until = HOLD_FOREVER;
            held_beat_edge = 0;
            enqueue(detection, KIND_SHORT, PAIR_SHORT_BEATS);
            while (!(beat_held() && send_next == entry) && clk_cycle < limit)
                @(posedge clk);
            if (clk_cycle >= limit)
                fatal($sformatf("%s: the last beat of the short packet was never held", what));
        end

        // AIM
        // THRESHOLD and CTRL were written first, so that their push ends before the resets.
        // det_tready toggles while the input beat waits.
        wait_hclk(PAIR_SETTLE_HCLK);
        @(posedge clk);
        if (kind == PAIR_PACKET)
            pair_aim(first_cycles, gap, offset, clk_edges, 1, what, anchor, beat_edge);
        else
            pair_aim(first_cycles, gap, offset, (sampled_det_tready === 1'b1) ? clk_edges : clk_edges + 1, 2, what, anchor,
                     beat_edge);
        second_edge = anchor + first_cycles + gap + 1;
        beat_offset = clk_edge_time(beat_edge) - hclk_edge_time(second_edge);
        after = (beat_offset >= 0);
        if (kind == PAIR_PACKET)
            sink_open_edge = beat_edge;
        else
            hold_until = beat_edge;

        // RESETS
        wait_hclk_edge(anchor);
        u_ahb.fabric_reset(first_cycles);
        wait_hclk_edge(anchor + first_cycles + gap);
        first_low_first = fabric_low_first;
        first_low_edges = fabric_low_edges;
        u_ahb.fabric_reset(PAIR_SECOND_CYCLES);
        while (clk_cycle < beat_edge + 2 || hclk_edges < second_edge + PAIR_SECOND_CYCLES)
            @(posedge clk);
        hold_entry = -1;
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = (kind == PAIR_PACKET && after) ? 1 : 0;
        aimed = (first_low_first == anchor + 1 && first_low_edges == first_cycles && fabric_low_first == second_edge
                 && fabric_low_edges == PAIR_SECOND_CYCLES);
        taken_edge = held_beat_edge;
        if (kind == PAIR_PACKET)
            taken_edge = (send_result[entry] == RESULT_PACKET) ? send_end_cycle[entry] : 0;
        if (!aimed || taken_edge != beat_edge) begin
            pair_missed++;
            sink_mode = SINK_ALWAYS;
            fail($sformatf("%s could not be carried out: hresetn sampled low at %0d hclk edges from %0d and %0d from %0d, aimed at %0d from %0d and %0d from %0d; last beat taken at clk edge %0d (0 for none), aimed at %0d",
                           what, first_low_edges, first_low_first, fabric_low_edges, fabric_low_first, first_cycles,
                           anchor + 1, PAIR_SECOND_CYCLES, second_edge, taken_edge, beat_edge));
            return;
        end

        // REGISTERS
        wait_hclk_edge(anchor + PAIR_CHECK_HCLK);
        u_ahb.clear();
        u_ahb.push(DETECTIONS, 1'b0, 32'h0);
        u_ahb.push(STATUS, 1'b0, 32'h0);
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        u_ahb.run();
        for (int i = 0; i < 4; i++) begin
            registers[i] = u_ahb.result_rdata[i];
            if (u_ahb.result_error[i])
                fail($sformatf("%s: read of 0x%04h got ERROR", what, u_ahb.command_address[i]));
        end
        side = "before";
        detections_text = "0";
        status_text = "0";
        detections_allowed = 32'h0;
        status_allowed = 32'h0;
        if (after) begin
            side = "at or after";
            if (kind == PAIR_PACKET) begin
                detections_allowed = 32'h1;
                detections_text = "0 or 1";
            end else begin
                status_allowed = 32'h4;
                status_text = "0 apart from PACKET_ERROR";
            end
        end
        if (registers[0] > detections_allowed)
            fail($sformatf("%s: DETECTIONS reads %08h with the last beat of a %s %s the second reset, expected %s", what,
                           registers[0], source, side, detections_text));
        if ((registers[1] & ~status_allowed) !== 32'h0)
            fail($sformatf("%s: STATUS reads %08h with the last beat of a %s %s the second reset, expected %s", what,
                           registers[1], source, side, status_text));
        if (registers[2] !== 32'h0 || registers[3] !== 32'h0100)
            fail($sformatf("%s: CTRL reads %08h and THRESHOLD %08h, expected 0 and 00000100", what, registers[2],
                           registers[3]));
        sink_mode = SINK_ALWAYS;

        verdict = "pass";
        ready = 1'b1;
        if (errors + u_ahb.protocol_errors != errors_before) begin
            verdict = "FAIL";
            pair_failures++;
            ready = 1'b0;
        end
        $display("%s: %s, hresetn low %0d, high %0d and low %0d hclk cycles, anchor hclk edge %0d at %0d ps after a clk edge, low at hclk edges %0d to %0d and %0d; last beat at clk edge %0d, %0d ps from hclk edge %0d (%s); %0d hclk cycles after H0 DETECTIONS %08h STATUS %08h: %s",
                 what, source, first_cycles, gap, PAIR_SECOND_CYCLES, anchor, clk_phase(anchor), anchor + 1,
                 anchor + first_cycles, second_edge, beat_edge, beat_offset, second_edge, side, PAIR_CHECK_HCLK, registers[0],
                 registers[1], verdict);
    endtask

    task automatic test_fabric_double_reset();
        logic ready;
        int index;
        int offsets;
        int expected;
        program_case(case_list[0]);
        pair_detection_count = 0;
        for (int d = 0; d < case_detections; d++)
            if (!detection_clipped(d)) begin
                pair_detections[pair_detection_count] = d;
                pair_detection_count++;
            end
        if (pair_detection_count == 0)
            fatal($sformatf("case %s has no detection with CLIPPED clear for the fabric double reset", case_name));
        offsets = (PAIR_OFFSET_LAST_PS - PAIR_OFFSET_FIRST_PS) / PAIR_OFFSET_STEP_PS + 1;
        ready = 1'b1;
        index = 0;
        for (int first_cycles = 1; first_cycles <= PAIR_FIRST_LONGEST; first_cycles++)
            for (int gap = PAIR_GAP_FIRST; gap <= PAIR_GAP_LAST; gap++)
                for (int kind = PAIR_PACKET; kind <= PAIR_ERROR; kind++)
                    for (int step = 0; step < offsets; step++) begin
                        pair_trial(index, kind, first_cycles, gap, PAIR_OFFSET_FIRST_PS + step * PAIR_OFFSET_STEP_PS, ready);
                        index++;
                    end
        if (!ready)
            pair_recover("fabric double reset: after the last trial");

        // the case's configuration, and a packet that DETECTIONS must count as the only one since
        // the last reset
        reg_write(STATUS, 32'hC);
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        enqueue(pair_detections[0]);
        wait_drained("fabric double reset: packet after the last trial");

        // SUMMARY
        expected = PAIR_FIRST_LONGEST * (PAIR_GAP_LAST - PAIR_GAP_FIRST + 1) * 2 * offsets;
        $display("fabric double reset: %0d trials, %0d failed, %0d could not be carried out", pair_trials, pair_failures,
                 pair_missed);
        if (pair_trials != expected)
            fail($sformatf("fabric double reset: %0d trials run, expected %0d", pair_trials, expected));
        if (pair_missed > 0)
            fail($sformatf("fabric double reset: %0d trials could not be carried out", pair_missed));
        end_checks();
    endtask

    // CUT ACKNOWLEDGE
    // A compute reset, then a one-cycle fabric reset while COMPUTE_RESET still shows it, and a
    // short second compute reset right after the fabric reset. The fabric reset drops the fabric
    // side's acknowledge of the first reset for one hclk cycle, and an acknowledge that comes back
    // for the old flag must not end the second reset's round trip. The memory access in the first
    // hclk cycle after the fabric reset and the one behind it meet the second reset, so each must
    // end with ERROR unless the fabric can have seen that reset end before its address phase.
    localparam int CUT_PHASES = 24;                // anchor phases per clk period
    localparam int CUT_AIM_TOLERANCE_PS = 10;
    localparam int CUT_FIRST_CYCLES = 3;           // first rst_n pulse, clk cycles
    localparam int CUT_PLACE_FIRST = 2;            // hresetn low at R + place
    localparam int CUT_PLACE_LAST = 4;
    localparam int CUT_STEPS = 5;                  // second reset, clk steps
    localparam int CUT_SECOND_LONGEST = 3;         // second rst_n pulse, longest
    localparam int CUT_TRACE_READS = 24;
    localparam int CUT_SEARCH_HCLK = 4000;
    localparam int CUT_SETTLE_HCLK = 10;
    localparam int CUT_CHECK_HCLK = 40;            // fabric reset to checks
    localparam int CUT_STATUS_POLLS = 100;

    int cut_trials = 0;
    int cut_failures = 0;
    int cut_missed = 0;

    function automatic longint first_hclk_edge_after(input longint time_ps);
        if (time_ps < hclk_edge_time(1))
            return 1;
        return (time_ps - hclk_edge_time(1)) / hclk_period_ps + 2;
    endfunction

    // The first hclk edge within the tolerance of the phase's target, so that the outcome of a
    // trial does not depend on the tests that ran before it.
    task automatic cut_anchor(input longint first, input int phase, input string what, output longint anchor);
        longint target;
        longint distance;
        target = (2 * phase + 1) * clk_period_ps / (2 * CUT_PHASES);
        for (anchor = first; anchor < first + CUT_SEARCH_HCLK; anchor++) begin
            distance = clk_phase(anchor) - target;
            if (distance > clk_period_ps / 2)
                distance -= clk_period_ps;
            if (distance >= -CUT_AIM_TOLERANCE_PS && distance <= CUT_AIM_TOLERANCE_PS)
                return;
        end
        fatal($sformatf("%s: no hclk edge within %0d ps of %0d ps after a clk edge in %0d edges", what, CUT_AIM_TOLERANCE_PS,
                        target, CUT_SEARCH_HCLK));
    endtask

    // One trial. R is the hclk edge of the address phase of the first read of STATUS that shows
    // the first reset. hresetn is sampled low at R + place, and rst_n at second_cycles clk edges
    // from step edges after the first clk edge that follows it.
    task automatic cut_trial(input int index, input int phase, input int place, input int step, input int second_cycles);
        string what;
        string verdict;
        string shown;
        string missed;
        string access [0:1];
        string note [0:1];
        longint anchor;
        longint first_edge;
        longint rise;
        longint fall;
        longint fabric_edge;
        longint second_edge;
        longint second_offset;
        longint unseen_edge;
        longint first_low_first;
        longint address_edge [0:1];
        longint end_edge [0:1];
        logic [31:0] trace [0:CUT_TRACE_READS-1];
        logic [31:0] data;
        logic response [0:1];
        logic tap_write;
        logic aimed;
        int first_low_edges;
        int traced;
        int tap;
        int grid;
        int polls;
        int errors_before;
        cut_trials++;
        errors_before = errors + u_ahb.protocol_errors;
        what = $sformatf("cut acknowledge %0d", index);
        missed = "";

        // WORDS
        // A tap word and a grid entry, kept as words 0 and 1 of the double reset test, whose tasks
        // track the values that a word may hold.
        tap = (97 * index + 29) % TAP_WORDS;
        grid = (31 * index + 5) % GRID_WORDS;
        tap_write = (index % 2 == 0);
        access = '{"tap read", "grid write"};
        if (tap_write)
            access = '{"tap write", "grid read"};
        double_address[0] = tap_address(tap);
        double_address[1] = grid_address(grid);
        double_loaded[0] = loaded_taps[tap];
        double_loaded[1] = loaded_grid[grid];
        for (int word = 0; word < 2; word++) begin
            double_values[word][0] = double_loaded[word];
            double_choices[word] = 1;
        end
        wait_hclk(CUT_SETTLE_HCLK);

        // FIRST RESET
        // STATUS is read in every hclk cycle from the anchor on, and the read addressed at edge e
        // shows COMPUTE_RESET as it is after e.
        cut_anchor(hclk_edges + 4, phase, what, anchor);
        first_edge = first_clk_edge_after(hclk_edge_time(anchor));
        wait_hclk_edge(anchor - 2);
        reset_act_length = CUT_FIRST_CYCLES;
        reset_act_edge = first_edge + 2;
        wait_hclk_edge(anchor - 1);
        u_ahb.clear();
        for (int i = 0; i < CUT_TRACE_READS; i++)
            u_ahb.push(STATUS, 1'b0, 32'h0);
        fork
            u_ahb.run();
        join_none
        rise = 0;
        while (rise == 0 && hclk_edges < anchor + CUT_TRACE_READS - CUT_PLACE_LAST) begin
            @(posedge hclk);
            if (hclk_edges > anchor && u_ahb.sampled_hrdata[1] === 1'b1)
                rise = hclk_edges - 1;
        end
        if (rise == 0) begin
            cut_missed++;
            fail($sformatf("%s could not be carried out: COMPUTE_RESET not shown in the first %0d reads of STATUS", what,
                           CUT_TRACE_READS - CUT_PLACE_LAST));
            wait_hclk(CUT_PLACE_LAST + 4);
            return;
        end
        first_low_first = compute_low_first;
        first_low_edges = compute_low_edges;

        // FABRIC RESET AND SECOND RESET
        // The reads of STATUS are cut by the fabric reset, so the accesses are listed only at the
        // edge that samples hresetn low. They then start in the first cycle after it.
        fabric_edge = rise + place;
        second_edge = first_clk_edge_after(hclk_edge_time(fabric_edge)) + step;
        second_offset = clk_edge_time(second_edge) - hclk_edge_time(fabric_edge);
        reset_act_length = second_cycles;
        reset_act_edge = second_edge + 2;
        while (hclk_edges < fabric_edge - 1)
            @(posedge hclk);
        u_ahb.fabric_reset(1);
        @(posedge hclk);
        traced = int'(fabric_edge - 1 - anchor);
        for (int i = 0; i < traced; i++)
            trace[i] = u_ahb.result_rdata[i];
        u_ahb.clear();
        u_ahb.push(double_address[0], tap_write, ~double_loaded[0]);
        u_ahb.push(double_address[1], !tap_write, ~double_loaded[1]);
        u_ahb.run();
        packets_since_fabric_reset = 0;
        packets_in_fabric_window = 0;
        address_edge[0] = fabric_edge + 1;
        for (int word = 0; word < 2; word++) begin
            response[word] = u_ahb.result_error[word];
            end_edge[word] = address_edge[word] + 1 + u_ahb.result_waits[word];
            if (word == 0)
                address_edge[1] = end_edge[0];
            if (u_ahb.command_write[word])
                double_note_write(word, ~double_loaded[word], response[word]);
        end
        while (clk_edges < second_edge + second_cycles + 1)
            @(posedge clk);

        // COMPUTE_RESET as traced
        fall = 0;
        for (int i = int'(rise - anchor); i < traced && fall == 0; i++)
            if (trace[i][1] !== 1'b1)
                fall = anchor + i;
        shown = (fall != 0) ? $sformatf("to hclk edge %0d", fall - 1) : $sformatf("at least to hclk edge %0d", fabric_edge - 2);
        aimed = (first_low_first == first_edge && first_low_edges == CUT_FIRST_CYCLES && fabric_low_first == fabric_edge
                 && fabric_low_edges == 1 && compute_low_first == second_edge && compute_low_edges == second_cycles);
        if (trace[0] !== 32'h0)
            missed = $sformatf("STATUS %08h before the first reset, expected 00000000", trace[0]);
        else if (!aimed)
            missed = $sformatf("rst_n sampled low at %0d clk edges from %0d and %0d from %0d, aimed at %0d from %0d and %0d from %0d; hresetn at %0d hclk edges from %0d, aimed at 1 at %0d",
                               first_low_edges, first_low_first, compute_low_edges, compute_low_first, CUT_FIRST_CYCLES,
                               first_edge, second_cycles, second_edge, fabric_low_edges, fabric_low_first, fabric_edge);
        if (missed != "") begin
            cut_missed++;
            fail($sformatf("%s could not be carried out: %s", what, missed));
        end
        for (int i = 0; i < traced; i++)
            if ((trace[i] & ~32'h2) !== 32'h0) begin
                fail($sformatf("%s: STATUS reads %08h at hclk edge %0d, expected 0 apart from COMPUTE_RESET", what, trace[i],
                               anchor + i));
                break;
            end

        // ACCESSES AFTER THE FABRIC RESET
        // The end of the second reset reaches the fabric only after the edge that first samples
        // rst_n high, the second reset flop and two hclk flops. An access whose address phase
        // comes no later than unseen_edge is therefore taken before the fabric can have seen
        // that end, and if its data phase lasts past the reset's first low edge it must get ERROR.
        unseen_edge = first_hclk_edge_after(clk_edge_time(second_edge + second_cycles + 1)) + 1;
        for (int word = 0; word < 2; word++) begin
            note[word] = "";
            if (address_edge[word] > unseen_edge || hclk_edge_time(end_edge[word]) <= clk_edge_time(second_edge))
                note[word] = " (free)";
            else if (missed == "" && !response[word])
                fail($sformatf("%s: %s of 0x%04h (%s) with its address phase at hclk edge %0d ended OKAY, expected ERROR", what,
                               access[word], double_address[word], double_word_name(word), address_edge[word]));
        end

        // AFTER THE RESETS
        while (hclk_edges < fabric_edge + CUT_CHECK_HCLK)
            @(posedge hclk);

        // COMPUTE_RESET clearing
        polls = 0;
        data = 32'h2;
        while (data[1] !== 1'b0 && polls < CUT_STATUS_POLLS) begin
            reg_read(STATUS, data);
            polls++;
        end
        if (data !== 32'h0)
            fail($sformatf("%s: STATUS reads %08h after %0d reads, expected 00000000", what, data, polls));

        // registers, then both words read and restored
        u_ahb.clear();
        u_ahb.push(CTRL, 1'b0, 32'h0);
        u_ahb.push(THRESHOLD, 1'b0, 32'h0);
        for (int word = 0; word < 2; word++) begin
            u_ahb.push(double_address[word], 1'b0, 32'h0);
            u_ahb.push(double_address[word], 1'b1, double_loaded[word]);
            u_ahb.push(double_address[word], 1'b0, 32'h0);
        end
        u_ahb.run();
        if (u_ahb.result_error[0] || u_ahb.result_error[1] || u_ahb.result_rdata[0] !== 32'h0
            || u_ahb.result_rdata[1] !== 32'h0100)
            fail($sformatf("%s: CTRL reads %08h and THRESHOLD %08h, expected 0 and 00000100", what, u_ahb.result_rdata[0],
                           u_ahb.result_rdata[1]));
        for (int word = 0; word < 2; word++) begin
            if (u_ahb.result_error[2 + 3 * word] || !double_holds(word, u_ahb.result_rdata[2 + 3 * word]))
                fail($sformatf("%s: after the resets 0x%04h (%s) reads %08h with %s, expected %s", what, double_address[word],
                               double_word_name(word), u_ahb.result_rdata[2 + 3 * word],
                               response_name(u_ahb.result_error[2 + 3 * word]), double_choice_text(word)));
            if (u_ahb.result_error[3 + 3 * word])
                fail($sformatf("%s: after the resets a write of 0x%04h got ERROR", what, double_address[word]));
            if (u_ahb.result_error[4 + 3 * word] || u_ahb.result_rdata[4 + 3 * word] !== double_loaded[word])
                fail($sformatf("%s: after the resets 0x%04h (%s) reads %08h with %s after writing %08h", what,
                               double_address[word], double_word_name(word), u_ahb.result_rdata[4 + 3 * word],
                               response_name(u_ahb.result_error[4 + 3 * word]), double_loaded[word]));
        end

        verdict = "pass";
        if (errors + u_ahb.protocol_errors != errors_before) begin
            verdict = "FAIL";
            cut_failures++;
        end
        $display("%s: anchor hclk edge %0d at %0d ps after a clk edge, rst_n low %0d cycles from clk edge %0d; COMPUTE_RESET shown from hclk edge R = %0d %s; hresetn low at hclk edge R + %0d = %0d, %0d ps after a clk edge; rst_n low %0d cycles from clk edge %0d, %0d ps after that hclk edge, its end unseen by the fabric up to hclk edge %0d; %s %s at hclk edge %0d%s, %s %s at hclk edge %0d%s; COMPUTE_RESET clear after %0d reads: %s",
                 what, anchor, clk_phase(anchor), CUT_FIRST_CYCLES, first_edge, rise, shown, place, fabric_edge,
                 clk_phase(fabric_edge), second_cycles, second_edge, second_offset, unseen_edge, access[0],
                 response_name(response[0]), end_edge[0], note[0], access[1], response_name(response[1]), end_edge[1], note[1],
                 polls, verdict);
    endtask

    task automatic test_cut_acknowledge();
        int index;
        int expected;
        int detection;
        program_case(case_list[0]);
        sink_mode = SINK_ALWAYS;
        input_stall = 0;
        detection = -1;
        for (int d = case_detections - 1; d >= 0; d--)
            if (!detection_clipped(d))
                detection = d;
        if (detection < 0)
            fatal($sformatf("case %s has no detection with CLIPPED clear for the cut acknowledge test", case_name));
        reg_write(STATUS, 32'hC);

        // The second reset's length turns over with the phase, the place and the step, so that
        // every place and step meets every length.
        index = 0;
        for (int phase = 0; phase < CUT_PHASES; phase++)
            for (int place = CUT_PLACE_FIRST; place <= CUT_PLACE_LAST; place++)
                for (int step = 0; step < CUT_STEPS; step++) begin
                    cut_trial(index, phase, place, step, 1 + (phase + place + step) % CUT_SECOND_LONGEST);
                    index++;
                end

        // case configuration and one packet
        reg_write(THRESHOLD, {16'h0, case_threshold});
        reg_write(CTRL, 32'h1);
        enqueue(detection);
        wait_drained("cut acknowledge: packet after the last trial");

        // SUMMARY
        expected = CUT_PHASES * (CUT_PLACE_LAST - CUT_PLACE_FIRST + 1) * CUT_STEPS;
        $display("cut acknowledge: %0d trials, %0d failed, %0d could not be carried out", cut_trials, cut_failures, cut_missed);
        if (cut_trials != expected)
            fail($sformatf("cut acknowledge: %0d trials run, expected %0d", cut_trials, expected));
        if (cut_missed > 0)
            fail($sformatf("cut acknowledge: %0d trials could not be carried out", cut_missed));
        end_checks();
    endtask

    // OWN PROCESSES
    // Every task call is inlined into its process by Verilator, so these tests run in processes
    // of their own to keep the build of the main process short.
    localparam int PROCESS_NONE = 0;
    localparam int PROCESS_PHASE_COMPUTE = 1;
    localparam int PROCESS_PHASE_FABRIC = 2;
    localparam int PROCESS_RANDOM = 3;
    localparam int PROCESS_COUNTERS = 4;
    localparam int PROCESS_FABRIC_START = 5;
    localparam int PROCESS_WARM_RESET = 6;
    localparam int PROCESS_DOUBLE_RESET = 7;
    localparam int PROCESS_FABRIC_DOUBLE = 8;
    localparam int PROCESS_CUT_ACKNOWLEDGE = 9;
    int process_request = PROCESS_NONE;

    task automatic run_in_own_process(input int request);
        process_request = request;
        while (process_request != PROCESS_NONE)
            @(process_request);
    endtask

    initial begin
        while (process_request != PROCESS_PHASE_COMPUTE)
            @(process_request);
        phase_compute_resets(case_list[1]);
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_PHASE_FABRIC)
            @(process_request);
        phase_fabric_resets();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_RANDOM)
            @(process_request);
        test_reset_random();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_COUNTERS)
            @(process_request);
        counters_at_compute_reset();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_FABRIC_START)
            @(process_request);
        fabric_resets_before_start();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_WARM_RESET)
            @(process_request);
        test_warm_reset();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_DOUBLE_RESET)
            @(process_request);
        test_double_reset();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_FABRIC_DOUBLE)
            @(process_request);
        test_fabric_double_reset();
        process_request = PROCESS_NONE;
    end

    initial begin
        while (process_request != PROCESS_CUT_ACKNOWLEDGE)
            @(process_request);
        test_cut_acknowledge();
        process_request = PROCESS_NONE;
    end

    // MAIN
    initial begin
        string cases;
        int start;
        int value;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "stream";
        void'($value$plusargs("case_root=%s", case_root));
        if (!$value$plusargs("case=%s", cases))
            cases = "random";
        if ($value$plusargs("stall_in=%d", value))
            input_stall = value;
        if ($value$plusargs("repeat=%d", value))
            repeat_count = value;
        if ($value$plusargs("revision=%d", value)) begin
            if (value < 0 || value > 15)
                fatal($sformatf("+revision=%0d does not fit the four bits of the field", value));
            id_revision = value;
            id_value[11:8] = 4'(value);
        end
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

        // tests run in the order given
        start = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name.getc(i) == ",") begin
                case (test_name.substr(start, i - 1))
                    "workload": test_workload();
                    "stream": test_stream();
                    "malformed": test_malformed();
                    "ahb": test_ahb();
                    "control": test_control();
                    "compute_reset": test_compute_reset();
                    "fabric_reset": test_fabric_reset();
                    "soak": test_soak();
                    "clipped": test_clipped();
                    "reset_random": run_in_own_process(PROCESS_RANDOM);
                    "warm_reset": run_in_own_process(PROCESS_WARM_RESET);
                    "double_reset": run_in_own_process(PROCESS_DOUBLE_RESET);
                    "fabric_double_reset": run_in_own_process(PROCESS_FABRIC_DOUBLE);
                    "cut_acknowledge": run_in_own_process(PROCESS_CUT_ACKNOWLEDGE);
                    default: fail({"unknown test ", test_name.substr(start, i - 1)});
                endcase
                start = i + 1;
            end
        end
        memory_final_checks();
        finish_run();
    end

endmodule
