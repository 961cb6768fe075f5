// Unit testbench of peak_search, peak_refine and pk_out against the output beats of each case.
module peak_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    // S1 AND ITS WRITE PORT
    reg          bench_owns_memory = 1'b1;
    reg          bench_ce = 1'b0;
    reg  [7:0]   bench_addr = 8'd0;
    reg  [127:0] bench_wdata = 128'd0;
    wire         search_ce;
    wire [7:0]   search_addr;
    wire [127:0] s1_rdata;

    sram_256x128 u_s1 (
        .clk   (clk),
        .ce    (bench_owns_memory ? bench_ce : search_ce),
        .we    (bench_owns_memory),
        .addr  (bench_owns_memory ? bench_addr : search_addr),
        .wdata (bench_wdata),
        .rdata (s1_rdata)
    );

    // UNITS
    reg          search_start = 1'b0;
    reg  [15:0]  threshold = 16'd0;
    wire         search_done;
    wire [2:0]   peak_count;
    wire [359:0] peak_table;

    peak_search u_search (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .start      (search_start),
        .threshold  (threshold),
        .s1_ce      (search_ce),
        .s1_addr    (search_addr),
        .s1_rdata   (s1_rdata),
        .done       (search_done),
        .peak_count (peak_count),
        .peak_table (peak_table)
    );

    reg          refine_start = 1'b0;
    wire         refine_done;
    wire [2:0]   result_count;
    wire [255:0] results;

    peak_refine u_refine (
        .clk          (clk),
        .rst          (rst),
        .start        (refine_start),
        .peak_count   (peak_count),
        .peak_table   (peak_table),
        .done         (refine_done),
        .result_count (result_count),
        .results      (results)
    );

    reg          load = 1'b0;
    reg  [15:0]  load_tuser = 16'd0;
    reg          load_clipped = 1'b0;
    wire         empty;
    wire         pk_tvalid;
    reg          pk_tready = 1'b0;
    wire [63:0]  pk_tdata;
    wire [15:0]  pk_tuser;
    wire         pk_tlast;

    pk_out u_out (
        .clk       (clk),
        .rst       (rst),
        .load      (load),
        .count     (result_count),
        .results   (results),
        .tuser     (load_tuser),
        .clipped   (load_clipped),
        .empty     (empty),
        .pk_tvalid (pk_tvalid),
        .pk_tready (pk_tready),
        .pk_tdata  (pk_tdata),
        .pk_tuser  (pk_tuser),
        .pk_tlast  (pk_tlast)
    );

    // VECTORS
    reg [31:0]  config_words [0:2];
    reg [127:0] image [0:262143];
    reg [31:0]  beat_count [0:1023];
    reg [83:0]  expected_beat [0:4095];
    reg [363:0] expected_table [0:1023];
    reg         case_clipped [0:1023];       // bit 57 of the detection's packet in out.hex
    reg         driven_clipped [0:1023];     // clipped input at the detection's pk_load
    reg         expected_clipped [0:4095];   // bit 57 expected on each beat

    string  case_folder;
    integer detections;
    integer total_beats;
    integer stall_percent = 0;
    integer flip = 0;
    integer seed = 1;
    integer check_table = 0;
    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // OUTPUT CHECK
    integer received = 0;
    reg     held_valid = 1'b0;
    reg [80:0] held_beat;
    reg [80:0] expected_now;

    always @(negedge clk)
        pk_tready <= ($unsigned($random(seed)) % 100) >= stall_percent;

    always @(posedge clk) begin
        if (held_valid) begin
            if (!pk_tvalid | ({pk_tlast, pk_tuser, pk_tdata} !== held_beat)) begin
                errors = errors + 1;
                $display("ERROR beat changed while stalled at cycle %0d", cycle);
            end
        end
        held_valid <= pk_tvalid & !pk_tready;
        held_beat <= {pk_tlast, pk_tuser, pk_tdata};
        if (pk_tvalid & pk_tready) begin
            if (received >= total_beats) begin
                errors = errors + 1;
                $display("ERROR extra beat %h", {pk_tlast, pk_tuser, pk_tdata});
            end else begin
                expected_now = {expected_beat[received][80:58], expected_clipped[received],
                                expected_beat[received][56:0]};
                if ({pk_tlast, pk_tuser, pk_tdata} !== expected_now) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR beat %0d: got %h expected %h", received, {pk_tlast, pk_tuser, pk_tdata},
                                 expected_now);
                end
            end
            received = received + 1;
        end
    end

    // DETECTIONS
    integer detection;
    integer word;
    integer first_beat;
    integer started;
    integer search_cycles;
    integer refine_cycles;
    integer search_cycles_max = 0;
    integer refine_cycles_max = 0;
    integer timeout;
    integer beat;
    string  clipped_flags = "";

    initial begin
        if (!$value$plusargs("case=%s", case_folder))
            $fatal(1, "peak_tb: no +case=FOLDER");
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("table=%d", check_table));
        void'($value$plusargs("flip=%d", flip));
        if ((flip < 0) | (flip > 2))
            $fatal(1, "peak_tb: +flip=%0d, expected 0, 1 or 2", flip);
        $readmemh({case_folder, "/config.hex"}, config_words);
        threshold = config_words[0][15:0];
        detections = config_words[1];
        total_beats = config_words[2];
        $readmemh({case_folder, "/img_el2.hex"}, image, 0, 256 * detections - 1);
        $readmemh({case_folder, "/count.hex"}, beat_count, 0, detections - 1);
        $readmemh({case_folder, "/out.hex"}, expected_beat, 0, total_beats - 1);
        if (check_table != 0)
            $readmemh({case_folder, "/table.hex"}, expected_table, 0, detections - 1);

        // CLIPPED AT THE UNITS' BOUNDARY
        // Bit 57 is set outside these units (gather and det_ctrl), so the bench drives pk_out's clipped
        // input at each pk_load with the detection's flag from beat 0 of its packet in out.hex, and
        // expects that value on bit 57 of every beat. +flip=1 inverts the flag on odd detections and
        // +flip=2 on all of them, so that clean cases carry a set flag and neighbouring packets differ.
        first_beat = 0;
        for (detection = 0; detection < detections; detection = detection + 1) begin
            case_clipped[detection] = expected_beat[first_beat][57];
            driven_clipped[detection] = case_clipped[detection] ^ ((flip == 2) | ((flip == 1) & detection[0]));
            clipped_flags = {clipped_flags, driven_clipped[detection] ? "1" : "0"};
            for (beat = first_beat; beat < first_beat + beat_count[detection]; beat = beat + 1) begin
                if (expected_beat[beat][57] !== case_clipped[detection]) begin
                    errors = errors + 1;
                    $display("ERROR out.hex beat %0d: CLIPPED differs from beat 0 of its packet", beat);
                end
                expected_clipped[beat] = driven_clipped[detection];
            end
            first_beat = first_beat + beat_count[detection];
        end
        if (first_beat != total_beats)
            $fatal(1, "peak_tb: count.hex gives %0d beats, config.hex %0d", first_beat, total_beats);

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        first_beat = 0;

        // a search and a refine cut short by a reset must leave every unit idle
        @(negedge clk);
        bench_owns_memory = 1'b0;
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
        repeat (150) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        if (search_ce | search_done | !empty) begin
            errors = errors + 1;
            $display("ERROR search not idle after reset");
        end
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
        while (!search_done)
            @(negedge clk);
        refine_start = 1'b1;
        @(negedge clk);
        refine_start = 1'b0;
        repeat (10) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);
        if (refine_done | search_ce | search_done | !empty) begin
            errors = errors + 1;
            $display("ERROR refine not idle after reset");
        end

        for (detection = 0; detection < detections; detection = detection + 1) begin
            // The clipped input holds the opposite flag outside the cycle of pk_load, so a pk_out
            // that samples it at any other time fails.
            load_clipped = !driven_clipped[detection];

            // load the spectrum
            @(negedge clk);
            bench_owns_memory = 1'b1;
            for (word = 0; word < 256; word = word + 1) begin
                bench_ce = 1'b1;
                bench_addr = word[7:0];
                bench_wdata = image[256 * detection + word];
                @(negedge clk);
            end
            bench_ce = 1'b0;
            bench_owns_memory = 1'b0;

            // search
            search_start = 1'b1;
            started = cycle;
            @(negedge clk);
            search_start = 1'b0;
            timeout = 0;
            while (!search_done & (timeout < 1000)) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            search_cycles = cycle - started;
            if (search_cycles > search_cycles_max)
                search_cycles_max = search_cycles;
            if (!search_done) begin
                errors = errors + 1;
                $display("ERROR detection %0d: search never done", detection);
            end
            if (check_table != 0) begin
                if (peak_count !== expected_table[detection][362:360]) begin
                    errors = errors + 1;
                    $display("ERROR detection %0d: peak count %0d expected %0d", detection, peak_count,
                             expected_table[detection][362:360]);
                end else begin
                    for (word = 0; word < peak_count; word = word + 1) begin
                        if (peak_table[90 * word +: 90] !== expected_table[detection][90 * word +: 90]) begin
                            errors = errors + 1;
                            $display("ERROR detection %0d entry %0d: got %h expected %h", detection, word,
                                     peak_table[90 * word +: 90], expected_table[detection][90 * word +: 90]);
                        end
                    end
                end
            end

            // refine once the output is free
            while (!empty)
                @(negedge clk);
            refine_start = 1'b1;
            started = cycle;
            @(negedge clk);
            refine_start = 1'b0;
            timeout = 0;
            while (!refine_done & (timeout < 1000)) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            refine_cycles = cycle - started;
            if (refine_cycles > refine_cycles_max)
                refine_cycles_max = refine_cycles;
            if (!refine_done) begin
                errors = errors + 1;
                $display("ERROR detection %0d: refine never done", detection);
            end
            if (result_count != beat_count[detection]) begin
                errors = errors + 1;
                $display("ERROR detection %0d: %0d beats, expected %0d", detection, result_count, beat_count[detection]);
            end

            load = 1'b1;
            load_clipped = driven_clipped[detection];
            load_tuser = expected_beat[first_beat][79:64];
            @(negedge clk);
            load = 1'b0;
            load_clipped = !driven_clipped[detection];
            first_beat = first_beat + beat_count[detection];
        end

        timeout = 0;
        while ((received < total_beats) & (timeout < 10000)) begin
            @(negedge clk);
            timeout = timeout + 1;
        end
        repeat (10) @(negedge clk);
        if (received != total_beats) begin
            errors = errors + 1;
            $display("ERROR %0d beats received, %0d expected", received, total_beats);
        end
        if (pk_tvalid | !empty) begin
            errors = errors + 1;
            $display("ERROR output not empty after the last beat");
        end
        $display("peak_tb %s: %0d detections, %0d beats, stall %0d%%, search %0d cycles, refine %0d cycles (start to done, worst), clipped %s (flip %0d)",
                 case_folder, detections, received, stall_percent, search_cycles_max, refine_cycles_max,
                 clipped_flags, flip);
        if (errors == 0)
            $display("PASS peak_tb");
        else
            $fatal(1, "FAIL peak_tb: %0d errors", errors);
        $finish;
    end

endmodule
