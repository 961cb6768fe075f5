// Detection stream input: fills the free channel-buffer half, one 64-bit word a cycle.
module det_in (
    input  wire         clk,
    input  wire         rst,

    input  wire         det_tvalid,
    output wire         det_tready,
    input  wire [127:0] det_tdata,
    input  wire [15:0]  det_tuser,
    input  wire         det_tlast,

    input  wire [1:0]   release_half,     // pulse, calibration of that half has ended
    output reg  [1:0]   half_full,
    output reg  [15:0]  half0_tuser,
    output reg  [15:0]  half1_tuser,

    output reg          chbuf_ce,         // write enable as well
    output reg          chbuf_half,
    output reg  [7:0]   chbuf_addr,
    output reg  [63:0]  chbuf_wdata,

    input  wire         toggle_clear,
    output reg          error_toggle
);

    localparam [5:0] LAST_BEAT = 6'd47;

    // BEAT ACCEPT
    reg         ready;
    reg         fill_half;
    reg  [5:0]  beat;
    reg         discarding;
    reg         second_pending;
    reg         complete_pending;
    reg  [63:0] upper_word;
    wire        handshake;
    wire        store;
    wire        short_packet;
    wire        long_packet;
    wire [1:0]  fill_select;
    wire [1:0]  full_next;
    wire        fill_next;
    wire        discarding_next;

    // the reset gates the port in its first cycle, before the ready flop has cleared
    assign det_tready = ready && !rst;
    assign handshake = det_tvalid && det_tready;
    assign store = handshake && !discarding;
    assign short_packet = store && det_tlast && (beat != LAST_BEAT);
    assign long_packet = store && !det_tlast && (beat == LAST_BEAT);

    assign fill_select = fill_half ? 2'b10 : 2'b01;
    assign full_next = (half_full | (complete_pending ? fill_select : 2'b00)) & ~release_half;
    assign fill_next = fill_half ^ complete_pending;
    assign discarding_next = handshake ? (discarding ? !det_tlast : long_packet) : discarding;

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            fill_half <= 1'b0;
            beat <= 6'd0;
            discarding <= 1'b0;
            second_pending <= 1'b0;
            complete_pending <= 1'b0;
            half_full <= 2'b00;
            chbuf_ce <= 1'b0;
        end else begin
            ready <= !ready && (discarding_next || !(fill_next ? full_next[1] : full_next[0]));
            discarding <= discarding_next;
            half_full <= full_next;
            fill_half <= fill_next;
            second_pending <= store;
            complete_pending <= store && (beat == LAST_BEAT);
            chbuf_ce <= store || second_pending;

            if (store)
                beat <= (det_tlast || beat == LAST_BEAT) ? 6'd0 : beat + 6'd1;
        end
    end

    // CHANNEL BUFFER WRITE
    always @(posedge clk) begin
        if (store) begin
            chbuf_half <= fill_half;
            chbuf_addr <= {1'b0, beat, 1'b0};
            chbuf_wdata <= det_tdata[63:0];
            upper_word <= det_tdata[127:64];
        end else if (second_pending) begin
            chbuf_addr <= chbuf_addr + 8'd1;
            chbuf_wdata <= upper_word;
        end
    end

    // TUSER OF BEAT 0
    always @(posedge clk) begin
        if (store && beat == 6'd0 && !fill_half)
            half0_tuser <= det_tuser;
        if (store && beat == 6'd0 && fill_half)
            half1_tuser <= det_tuser;
    end

    // PACKET ERROR TOGGLE
    // Two errors can come two cycles apart, so they are merged and the toggle is held for
    // at least three cycles, which the fabric clock always samples.
    reg       error_pending;
    reg [1:0] error_holdoff;

    always @(posedge clk) begin
        if (toggle_clear) begin
            error_pending <= 1'b0;
            error_holdoff <= 2'd0;
            error_toggle <= 1'b0;
        end else begin
            if (error_pending && error_holdoff == 2'd0) begin
                error_toggle <= !error_toggle;
                error_holdoff <= 2'd2;
                error_pending <= short_packet || long_packet;
            end else begin
                if (error_holdoff != 2'd0)
                    error_holdoff <= error_holdoff - 2'd1;
                if (short_packet || long_packet)
                    error_pending <= 1'b1;
            end
        end
    end

endmodule
