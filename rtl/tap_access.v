// Compute side of the fabric request channel: tap memory accesses and configuration pushes.
module tap_access (
    input  wire         clk,
    input  wire         rst,

    input  wire         request,            // hclk level
    input  wire         reset_ack,          // hclk level
    input  wire         fabric_reset_seen,  // hclk level
    input  wire [1:0]   request_kind,
    input  wire [1:0]   request_memory,
    input  wire [7:0]   request_word,
    input  wire         request_half,
    input  wire [31:0]  request_data,
    output reg          acknowledge,
    output reg          response_error,
    output reg  [31:0]  read_data,
    output reg          compute_reset_seen,
    output reg          fabric_reset_ack,
    output wire         fabric_reset_clk,   // fabric reset seen on clk

    input  wire         engine_busy,
    output wire         memory_claim,
    output reg          config_enable,
    output reg  [15:0]  config_threshold,

    output wire         active,
    output reg  [3:0]   tap_ce,
    output reg          tap_we,
    output reg  [7:0]   tap_addr,
    output reg  [63:0]  tap_wdata,
    input  wire [255:0] tap_rdata
);

    // SYNCHRONIZERS
    wire request_sync;
    wire reset_ack_sync;
    wire fabric_reset_sync;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    sync_2ff u_reset_ack_sync (
        .clk (clk),
        .d   (reset_ack),
        .q   (reset_ack_sync)
    );

    sync_2ff u_fabric_reset_sync (
        .clk (clk),
        .d   (fabric_reset_seen),
        .q   (fabric_reset_sync)
    );

    assign fabric_reset_clk = fabric_reset_sync;

    // REQUEST DECODE
    reg  [1:0]  step;           // 1 read issued, 2 read data valid, 3 write issued
    wire        request_open;
    wire        memory_request;
    wire        write_request;
    wire        accept;
    wire        refuse;
    wire [3:0]  memory_select;
    wire [63:0] memory_word;
    wire [63:0] merged_word;

    assign active = (step != 2'd0);
    assign request_open = request_sync && !acknowledge && !active;
    assign memory_request = request_kind[0];
    assign write_request = request_kind[1];
    assign accept = request_open && memory_request && !engine_busy && !compute_reset_seen;
    assign refuse = request_open && memory_request && (engine_busy || compute_reset_seen);
    assign memory_claim = accept || active;

    assign memory_select = 4'b0001 << request_memory;
    assign memory_word = tap_rdata[64 * request_memory +: 64];
    assign merged_word = request_half ? {request_data, memory_word[31:0]} : {memory_word[63:32], request_data};

    // SERVICE
    always @(posedge clk) begin
        if (rst) begin
            step <= 2'd0;
            tap_ce <= 4'd0;
            tap_we <= 1'b0;
            acknowledge <= 1'b0;
            config_enable <= 1'b0;
            config_threshold <= 16'h0100;
        end else begin
            if (!request_sync)
                acknowledge <= 1'b0;

            // configuration push
            if (request_open && !memory_request) begin
                config_enable <= request_data[16];
                config_threshold <= request_data[15:0];
                acknowledge <= 1'b1;
            end

            if (refuse)
                acknowledge <= 1'b1;

            // A held fabric reset must stop the engine, and its push waits for the reset to end.
            if (fabric_reset_sync)
                config_enable <= 1'b0;

            // read, merge and write
            if (accept) begin
                step <= 2'd1;
                tap_ce <= memory_select;
                tap_addr <= request_word;
            end

            if (step == 2'd1) begin
                step <= 2'd2;
                tap_ce <= 4'd0;
            end

            if (step == 2'd2) begin
                if (write_request) begin
                    step <= 2'd3;
                    tap_ce <= memory_select;
                    tap_we <= 1'b1;
                end else begin
                    step <= 2'd0;
                    acknowledge <= 1'b1;
                end
            end

            if (step == 2'd3) begin
                step <= 2'd0;
                tap_ce <= 4'd0;
                tap_we <= 1'b0;
                acknowledge <= 1'b1;
            end
        end
    end

    // RESPONSE DATA
    always @(posedge clk) begin
        if (request_open)
            response_error <= refuse;

        if (step == 2'd2 && write_request)
            tap_wdata <= merged_word;

        if (step == 2'd2 && !write_request)
            read_data <= request_half ? memory_word[63:32] : memory_word[31:0];
    end

    // RESET HANDSHAKES
    // The fabric may drop its request at any time in its own reset, so the flag is
    // acknowledged only once this side has seen the request low and is idle.
    always @(posedge clk) begin
        if (rst) begin
            compute_reset_seen <= 1'b1;
            fabric_reset_ack <= 1'b0;
        end else begin
            if (reset_ack_sync && !request_sync)
                compute_reset_seen <= 1'b0;
            fabric_reset_ack <= fabric_reset_sync && !request_sync && !acknowledge && !active;
        end
    end

    // CHECKS
    // A stopped memory holds its last word, so read data is taken only right after the read.
    always @(posedge clk) begin
        if (!rst && step == 2'd2)
            assert ($past(tap_ce[request_memory] && !tap_we)) else $error("tap_access: read data taken without a read");
    end

endmodule
