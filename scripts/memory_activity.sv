// Enabled cycles and clock edges of the eight memories in a bench run, by detection.
module memory_activity;

    localparam int MEMORIES = 8;
    localparam int PHASES = 65;                 // the load and up to 64 detections

    string names [MEMORIES] = '{"u_chbuf0", "u_chbuf1", "u_tapmem0", "u_tapmem1", "u_tapmem2", "u_tapmem3",
                                "u_spec0", "u_spec1"};

    // PROBED PINS
    wire clk = cobija_bf_tb.dut.clk;
    wire start = cobija_bf_tb.dut.u_det_ctrl.bf_start;
    wire memory_clk [MEMORIES];
    wire memory_ce [MEMORIES];

    assign memory_clk[0] = cobija_bf_tb.dut.u_chbuf0.u_macro.clk;
    assign memory_clk[1] = cobija_bf_tb.dut.u_chbuf1.u_macro.clk;
    assign memory_clk[2] = cobija_bf_tb.dut.u_tapmem0.u_macro.clk;
    assign memory_clk[3] = cobija_bf_tb.dut.u_tapmem1.u_macro.clk;
    assign memory_clk[4] = cobija_bf_tb.dut.u_tapmem2.u_macro.clk;
    assign memory_clk[5] = cobija_bf_tb.dut.u_tapmem3.u_macro.clk;
    assign memory_clk[6] = cobija_bf_tb.dut.u_spec0.u_macro.clk;
    assign memory_clk[7] = cobija_bf_tb.dut.u_spec1.u_macro.clk;

    assign memory_ce[0] = cobija_bf_tb.dut.u_chbuf0.u_macro.ce_in;
    assign memory_ce[1] = cobija_bf_tb.dut.u_chbuf1.u_macro.ce_in;
    assign memory_ce[2] = cobija_bf_tb.dut.u_tapmem0.u_macro.ce_in;
    assign memory_ce[3] = cobija_bf_tb.dut.u_tapmem1.u_macro.ce_in;
    assign memory_ce[4] = cobija_bf_tb.dut.u_tapmem2.u_macro.ce_in;
    assign memory_ce[5] = cobija_bf_tb.dut.u_tapmem3.u_macro.ce_in;
    assign memory_ce[6] = cobija_bf_tb.dut.u_spec0.u_macro.ce_in;
    assign memory_ce[7] = cobija_bf_tb.dut.u_spec1.u_macro.ce_in;

    // COUNTS
    longint cycles [PHASES];
    longint enabled [PHASES][MEMORIES];
    longint edges [PHASES][MEMORIES];
    int     phase = 0;
    bit     overflow = 1'b0;

    // A detection begins at the edge that samples bf_start high. Both the clk process and the
    // memory clock processes derive the phase from start, so a gated memory clock that rises a
    // delta after clk lands in the same phase.
    function automatic int edge_phase();
        return (start === 1'b1 && phase < PHASES - 1) ? phase + 1 : phase;
    endfunction

    always @(posedge clk) begin
        automatic int current = edge_phase();
        if (start === 1'b1 && phase == PHASES - 1)
            overflow <= 1'b1;
        cycles[current] <= cycles[current] + 1;
        for (int i = 0; i < MEMORIES; i++)
            if (memory_ce[i] === 1'b1)
                enabled[current][i] <= enabled[current][i] + 1;
        phase <= current;
    end

    // Only a rise from 0 to 1 counts. A clock gate whose enable is still unknown before reset
    // gives 0 to X and X to 1 in a four-state simulator, which no memory would take as an edge.
    for (genvar i = 0; i < MEMORIES; i++) begin : memory
        bit low = 1'b1;

        always @(negedge memory_clk[i])
            low = (memory_clk[i] === 1'b0);

        always @(posedge memory_clk[i]) begin
            if (low && memory_clk[i] === 1'b1)
                edges[edge_phase()][i] <= edges[edge_phase()][i] + 1;
            low = 1'b0;
        end
    end

    // REPORT
    final begin
        $display("MEMORY_ACTIVITY phases %0d overflow %0d", phase + 1, overflow);
        for (int p = 0; p <= phase; p++)
            for (int i = 0; i < MEMORIES; i++)
                $display("MEMORY_ACTIVITY %0d %s %0d %0d %0d", p, names[i], cycles[p], enabled[p][i], edges[p][i]);
    end

endmodule

bind cobija_bf_tb memory_activity u_memory_activity ();
