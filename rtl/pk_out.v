// Holds one result packet and sends it on the peak output stream.
module pk_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         load,
    input  wire [2:0]   count,
    input  wire [255:0] results,
    input  wire [15:0]  tuser,
    input  wire         clipped,
    output wire         empty,
    output reg          pk_tvalid,
    input  wire         pk_tready,
    output wire [63:0]  pk_tdata,
    output reg  [15:0]  pk_tuser,
    output wire         pk_tlast
);

    // Beats shift towards place 0, which drives the port. Only the fields of the beat
    // format are stored, and the rank is the number of beats already sent.

    reg [42:0] beat [0:3];           // {empty, elevation offset, azimuth offset, elevation, azimuth, magnitude}
    reg [2:0]  beats_left;
    reg [1:0]  rank;
    reg        packet_clipped;

    wire       accepted = pk_tvalid & pk_tready;

    // STORE
    integer place;

    always @(posedge clk) begin
        if (load) begin
            for (place = 0; place < 4; place = place + 1)
                beat[place] <= {results[64 * place + 56], results[64 * place + 32 +: 16],
                                results[64 * place + 24 +: 4], results[64 * place + 16 +: 6],
                                results[64 * place +: 16]};
            pk_tuser <= tuser;
            packet_clipped <= clipped;
        end else if (accepted) begin
            for (place = 0; place < 3; place = place + 1)
                beat[place] <= beat[place + 1];
        end
    end

    // HANDSHAKE
    always @(posedge clk) begin
        if (rst) begin
            pk_tvalid <= 1'b0;
        end else if (load) begin
            pk_tvalid <= 1'b1;
        end else if (accepted & (beats_left == 3'd1)) begin
            pk_tvalid <= 1'b0;
        end
    end

    // beats_left is reset so that pk_tlast is known from reset on
    always @(posedge clk) begin
        if (rst) begin
            beats_left <= 3'd0;
            rank <= 2'd0;
        end else if (load) begin
            beats_left <= count;
            rank <= 2'd0;
        end else if (accepted) begin
            beats_left <= beats_left - 3'd1;
            rank <= rank + 2'd1;
        end
    end

    assign empty = ~pk_tvalid;
    assign pk_tlast = (beats_left == 3'd1);
    assign pk_tdata = {6'd0, packet_clipped, beat[0][42], 6'd0, rank, beat[0][41:26], 4'd0, beat[0][25:22], 2'd0, beat[0][21:0]};

    // CHECKS
    always @(posedge clk) begin
        if (!rst & load)
            assert (!pk_tvalid) else $error("pk_out: load while a packet is held");
        if (!rst & load)
            assert ((count != 3'd0) & (count <= 3'd4)) else $error("pk_out: beat count out of range");
    end

endmodule
