`timescale 1ns/1ps
module top_smoke_tb;
    parameter LANES = 4;

    localparam int MAX_DETECTIONS = 16;
    localparam int MAX_BEATS = 4 * MAX_DETECTIONS;

    string case_dir = "tests/cases/targets";
    int failures = 0;
    int checks = 0;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    longint cycle = 0;

    initial forever #0.4715 clk = !clk;
    initial begin
        #0.13;
        forever #1.0 hclk = !hclk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic         det_tvalid = 1'b0;
    wire          det_tready;
    logic [127:0] det_tdata = '0;
    logic [15:0]  det_tuser = '0;
    logic         det_tlast = 1'b0;
    wire          pk_tvalid;
    logic         pk_tready = 1'b0;
    wire  [63:0]  pk_tdata;
    wire  [15:0]  pk_tuser;
    wire          pk_tlast;
    logic         hsel = 1'b0;
    logic [15:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'b010;
    logic [31:0]  hwdata = '0;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;
    wire  [7:0]   scan_out;

    cobija_bf #(
        .LANES (LANES)
    ) dut (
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
        .hburst     (3'b000),
        .hprot      (4'b0011),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) begin
            failures++;
            $display("top_smoke_tb: MISMATCH %s at %0.3f ns", message, $realtime);
        end
    endtask

    // CASE FILES
    logic [31:0]  case_config [0:2];
    logic [31:0]  taps [0:1535];
    logic [31:0]  grid [0:127];
    logic [147:0] beats [0:48 * MAX_DETECTIONS - 1];
    logic [31:0]  counts [0:MAX_DETECTIONS - 1];
    logic [83:0]  expected [0:MAX_BEATS - 1];
    int           detections;

    // AHB TRANSFERS
    // Inputs change at the falling edge, and the ready, response and read data sampled
    // there belong to the next rising edge.
    int wait_total = 0;
    int memory_transfers = 0;

    task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output logic error);
        logic previous_resp;
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        while (!hreadyout)
            @(negedge hclk);
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = wdata;
        previous_resp = 1'b0;
        while (!hreadyout) begin
            if (address >= 16'h2000)
                wait_total++;
            previous_resp = hresp;
            @(negedge hclk);
        end
        if (address >= 16'h2000)
            memory_transfers++;
        error = hresp;
        rdata = hrdata;
        if (hresp)
            check(previous_resp, "ERROR response without its first cycle");
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input logic expect_error);
        logic [31:0] unused;
        logic error;
        ahb_transfer(address, 1'b1, data, 3'b010, unused, error);
        check(error == expect_error, $sformatf("write 0x%04h response %0d, expected %0d", address, error, expect_error));
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input logic expect_error);
        logic error;
        ahb_transfer(address, 1'b0, 32'h0, 3'b010, data, error);
        check(error == expect_error, $sformatf("read 0x%04h response %0d, expected %0d", address, error, expect_error));
    endtask

    // DETECTION INPUT
    int  input_beat = 0;
    int  input_limit = 0;
    int  input_gap_percent = 0;
    logic handshake_next = 1'b0;
    logic [147:0] extra_beat;
    logic extra_pending = 1'b0;

    always @(negedge clk) begin
        if (handshake_next) begin
            if (extra_pending)
                extra_pending = 1'b0;
            else
                input_beat++;
        end
        if (extra_pending) begin
            det_tvalid = 1'b1;
            {det_tlast, det_tuser, det_tdata} = extra_beat[144:0];
        end else if (input_beat < input_limit && ($urandom % 100) >= input_gap_percent) begin
            det_tvalid = 1'b1;
            {det_tlast, det_tuser, det_tdata} = beats[input_beat][144:0];
        end else begin
            det_tvalid = 1'b0;
        end
        handshake_next = det_tvalid && det_tready;
    end

    logic previous_tready = 1'b0;
    logic tready_reported = 1'b0;

    always @(posedge clk) begin
        if (det_tready && previous_tready && !tready_reported) begin
            check(1'b0, "det_tready high in two cycles in a row (reported once)");
            tready_reported <= 1'b1;
        end
        previous_tready <= det_tready;
    end

    // PEAK OUTPUT
    int  output_beat = 0;
    int  output_packets = 0;
    int  stall_percent = 0;
    logic packet_open = 1'b0;
    longint packet_start [0:MAX_DETECTIONS];
    logic [83:0] last_beat;

    always @(negedge clk) begin
        pk_tready = ($urandom % 100) >= stall_percent;
        if (pk_tvalid && pk_tready) begin
            last_beat = {3'b000, pk_tlast, pk_tuser, pk_tdata};
            if (!packet_open && output_packets <= MAX_DETECTIONS)
                packet_start[output_packets] = cycle;
            packet_open = !pk_tlast;
            if (pk_tlast)
                output_packets++;
            if (output_beat < MAX_BEATS && output_beat < int'(case_config[2]))
                check(last_beat == expected[output_beat],
                      $sformatf("beat %0d: %021h, expected %021h", output_beat, last_beat, expected[output_beat]));
            output_beat++;
        end
    end

    initial begin
        #400us;
        $fatal(1, "top_smoke_tb: FAIL time-out");
    end

    // SCENARIO
    logic [31:0] value;
    logic error;
    int loaded;
    int channel;
    int tap;
    longint longest;
    int beats_before;
    int revision = 0;
    logic [31:0] id_expected;

    initial begin
        if ($value$plusargs("case=%s", case_dir))
            ;
        if ($value$plusargs("revision=%d", revision))
            ;
        id_expected = {16'hCB0F, 4'h0, 4'(revision), 8'(LANES)};
        if ($value$plusargs("stall=%d", stall_percent))
            ;
        $readmemh({case_dir, "/config.hex"}, case_config);
        $readmemh({case_dir, "/taps.hex"}, taps);
        $readmemh({case_dir, "/grid.hex"}, grid);
        $readmemh({case_dir, "/det.hex"}, beats);
        $readmemh({case_dir, "/count.hex"}, counts);
        $readmemh({case_dir, "/out.hex"}, expected);
        detections = case_config[1];
        if ($isunknown(case_config[2]) || detections < 1 || detections > MAX_DETECTIONS) begin
            $fatal(1, "top_smoke_tb: FAIL cannot read the case folder %s", case_dir);
        end
        $display("top_smoke_tb: case %s, %0d detections, %0d beats, LANES = %0d", case_dir, detections, case_config[2], LANES);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        repeat (4) @(negedge hclk);

        // registers and error responses
        ahb_read(16'h0010, value, 1'b0);
        check(value == id_expected, $sformatf("ID %08h, expected %08h", value, id_expected));
        check(value[11:8] == 4'(revision), $sformatf("ID revision %0d, expected %0d", value[11:8], revision));
        ahb_read(16'h0004, value, 1'b0);
        check(value == 32'h0000_0100, $sformatf("THRESHOLD default %08h", value));
        ahb_read(16'h0000, value, 1'b0);
        check(value == 32'h0, $sformatf("CTRL default %08h", value));
        ahb_write(16'h0004, case_config[0], 1'b0);
        ahb_read(16'h0004, value, 1'b0);
        check(value == {16'h0, case_config[0][15:0]}, $sformatf("THRESHOLD %08h", value));
        ahb_write(16'h0010, 32'hFFFF_FFFF, 1'b0);
        ahb_write(16'h0014, 32'h1, 1'b1);
        ahb_read(16'h3A00, value, 1'b1);
        ahb_transfer(16'h2000, 1'b1, 32'h1234_5678, 3'b001, value, error);
        check(error, "halfword write to TAPS not ERROR");

        // the first packets are buffered while ENABLE is 0
        input_limit = 48 * detections;
        input_gap_percent = 20;
        if ($value$plusargs("gap=%d", input_gap_percent))
            ;

        // taps and grid
        for (int index = 0; index < 1536; index++)
            ahb_write(16'h2000 + 4 * index, taps[index], 1'b0);
        for (int index = 0; index < 128; index++)
            ahb_write(16'h3800 + 4 * index, grid[index], 1'b0);
        $display("top_smoke_tb: loaded, %0.1f hclk waits per memory access", real'(wait_total) / memory_transfers);
        for (int probe = 0; probe < 16; probe++) begin
            loaded = $urandom % 1536;
            ahb_read(16'h2000 + 4 * loaded, value, 1'b0);
            check(value == taps[loaded], $sformatf("tap %0d read back %08h, expected %08h", loaded, value, taps[loaded]));
        end
        check(input_beat == 48 * ((detections < 2) ? detections : 2),
              $sformatf("%0d beats taken while disabled", input_beat));

        // run the case
        ahb_write(16'h0000, 32'h1, 1'b0);
        do
            ahb_read(16'h0008, value, 1'b0);
        while (!value[0]);
        ahb_read(16'h2000, value, 1'b1);
        ahb_write(16'h3800, 32'h0, 1'b1);

        fork
            begin
                wait (output_packets == detections);
            end
            begin
                repeat (2600 * (detections + 2)) @(posedge clk);
                $display("top_smoke_tb: FAIL time-out with %0d of %0d packets", output_packets, detections);
                failures++;
            end
        join_any
        disable fork;
        check(output_beat == int'(case_config[2]), $sformatf("%0d beats, expected %0d", output_beat, case_config[2]));

        longest = 0;
        for (int index = 1; index < output_packets; index++)
            if (packet_start[index] - packet_start[index - 1] > longest)
                longest = packet_start[index] - packet_start[index - 1];
        if (output_packets > 1)
            $display("top_smoke_tb: detection_cycles %0d", longest);

        repeat (20) @(negedge hclk);
        ahb_read(16'h000C, value, 1'b0);
        check(value == detections, $sformatf("DETECTIONS %0d", value));
        ahb_read(16'h0008, value, 1'b0);
        check(value == 32'h0, $sformatf("STATUS after the run %08h", value));
        ahb_read(16'h2000, value, 1'b0);
        check(value == taps[0], "tap 0 after the run");

        // short packet: dropped, error flag
        beats_before = output_packets;
        extra_beat = {3'b000, 1'b1, 16'hFACE, 128'h0};
        extra_pending = 1'b1;
        wait (!extra_pending);
        repeat (30) @(negedge hclk);
        ahb_read(16'h0008, value, 1'b0);
        check(value[2], "PACKET_ERROR after a short packet");
        ahb_write(16'h0008, 32'h4, 1'b0);
        ahb_read(16'h0008, value, 1'b0);
        check(!value[2], "PACKET_ERROR not cleared");

        // long packet: the first 48 beats of detection 0 and one more beat
        input_beat = 0;
        input_limit = 48;
        input_gap_percent = 0;
        wait (input_beat == 48);
        extra_beat = {3'b000, 1'b1, 16'hBEEF, 128'h0};
        extra_pending = 1'b1;
        output_beat = 0;
        wait (output_packets == beats_before + 1);
        repeat (30) @(negedge hclk);
        ahb_read(16'h0008, value, 1'b0);
        check(value[2], "PACKET_ERROR after a long packet");
        ahb_read(16'h000C, value, 1'b0);
        check(value == detections + 1, $sformatf("DETECTIONS %0d after the long packet", value));

        if (failures == 0)
            $display("top_smoke_tb: PASS, %0d checks", checks);
        else
            $display("top_smoke_tb: FAIL, %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
