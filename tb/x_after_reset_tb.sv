`timescale 1ns/1ps

module x_after_reset_tb;

    localparam int RESET_CYCLES = 3;
    localparam int IDLE_CYCLES = 50;
    localparam int READ_TIMEOUT = 32;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // PORTS
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         det_tvalid = 1'b0;
    wire          det_tready;
    logic [127:0] det_tdata = 'x;
    logic [15:0]  det_tuser = 'x;
    logic         det_tlast = 1'bx;
    wire          pk_tvalid;
    logic         pk_tready = 1'b1;
    wire  [63:0]  pk_tdata;
    wire  [15:0]  pk_tuser;
    wire          pk_tlast;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic         hsel = 1'b0;
    logic [15:0]  haddr = 'x;
    logic [1:0]   htrans = IDLE;
    logic         hwrite = 1'bx;
    logic [2:0]   hsize = 'x;
    logic [2:0]   hburst = 'x;
    logic [3:0]   hprot = 'x;
    logic [31:0]  hwdata = 'x;
    wire          hready;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 'x;
    wire  [7:0]   scan_out;

    cobija_bf dut (.*);

    // The only slave on the bus, so hready follows its own hreadyout. An unknown hreadyout
    // counts as ready here and fails the checks below.
    assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

    // CLOCKS
    // Periods of the func mode, with hclk out of phase.
    always #0.4715 clk = ~clk;

    initial begin
        #0.3;
        forever #1.0 hclk = ~hclk;
    end

    // RESETS
    // Each reset is low for exactly RESET_CYCLES rising edges, the shortest the interface allows.
    logic compute_released = 1'b0;
    logic fabric_released = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        compute_released = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_released = 1'b1;
    end

    // CHECKS
    // Each check counts its unknown cycles after the release and keeps the first.
    int clk_cycles = 0;
    int hclk_cycles = 0;
    int unknown [string];
    int first [string];

    function automatic void note(input string name, input logic bad, input int cycle);
        if (bad) begin
            if (!unknown.exists(name)) begin
                unknown[name] = 0;
                first[name] = cycle;
            end
            unknown[name]++;
        end
    endfunction

    always @(negedge clk) begin
        if (compute_released) begin
            clk_cycles++;
            note("det_tready", $isunknown(det_tready), clk_cycles);
            note("pk_tvalid", $isunknown(pk_tvalid), clk_cycles);
            note("pk_tlast", $isunknown(pk_tlast), clk_cycles);
            note("pk_tdata or pk_tuser while pk_tvalid", pk_tvalid === 1'b1 && $isunknown({pk_tdata, pk_tuser}),
                 clk_cycles);
        end
    end

    logic data_phase = 1'b0;
    logic data_read = 1'b0;

    always @(negedge hclk) begin
        if (fabric_released) begin
            hclk_cycles++;
            note("hreadyout", $isunknown(hreadyout), hclk_cycles);
            note("hresp", $isunknown(hresp), hclk_cycles);
            note("hrdata in a read data phase", data_phase && data_read && hreadyout === 1'b1 && hresp === 1'b0
                 && $isunknown(hrdata), hclk_cycles);
        end
    end

    always @(posedge hclk) begin
        if (hready) begin
            data_phase <= hsel && htrans[1];
            data_read <= !hwrite;
        end
    end

    // AHB READS
    task automatic read(input logic [15:0] address, input string name);
        int waited;
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = 1'b0;
        hsize = 3'b010;
        @(posedge hclk);
        @(negedge hclk);
        hsel = 1'b0;
        haddr = 'x;
        htrans = IDLE;
        hwrite = 1'bx;
        hsize = 'x;
        waited = 0;
        while (hreadyout !== 1'b1 && waited < READ_TIMEOUT) begin
            @(negedge hclk);
            waited++;
        end
        note($sformatf("data phase end of the %s read", name), hreadyout !== 1'b1, hclk_cycles);
        if (hreadyout === 1'b1)
            $display("read %s at 0x%04h: %h%s", name, address, hrdata, hresp === 1'b1 ? " (ERROR)" : "");
    endtask

    // SEQUENCE
    initial begin
        wait (compute_released && fabric_released);
        repeat (IDLE_CYCLES) @(posedge clk);

        read(16'h0000, "CTRL");
        read(16'h0004, "THRESHOLD");
        read(16'h0008, "STATUS");
        read(16'h000C, "DETECTIONS");
        read(16'h0010, "ID");
        repeat (4) @(posedge hclk);

        $display("checked %0d clk and %0d hclk cycles after the resets", clk_cycles, hclk_cycles);
        foreach (unknown[name])
            $display("FAIL %s unknown in %0d cycle(s) after the release, first in cycle %0d", name, unknown[name],
                     first[name]);
        if (unknown.num() == 0) begin
            $display("X-AFTER-RESET PASS");
        end else begin
            $display("X-AFTER-RESET FAIL");
            $error("unknown outputs after reset");
        end
        $finish;
    end

endmodule
