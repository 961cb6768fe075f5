// AHB-Lite slave: register file, status crossings and the fabric side of the request channel.
module ahb_slave #(
    parameter LANES = 4
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    input  wire        scan_en,

    output reg         request,
    output reg         reset_ack,
    output reg         fabric_reset_seen,
    output reg  [1:0]  request_kind,
    output reg  [1:0]  request_memory,
    output reg  [7:0]  request_word,
    output reg         request_half,
    output reg  [31:0] request_data,
    input  wire        acknowledge,          // clk level
    input  wire        response_error,       // clk, held while acknowledge
    input  wire [31:0] read_data,            // clk, held while acknowledge
    input  wire        compute_reset_seen,   // clk level
    input  wire        fabric_reset_ack,     // clk level

    input  wire        engine_busy,          // clk level
    input  wire        detection_toggle,     // clk toggle
    input  wire        error_toggle          // clk toggle
);

    localparam KIND_PUSH  = 2'b00;
    localparam KIND_READ  = 2'b01;
    localparam KIND_WRITE = 2'b11;

    localparam STATE_IDLE          = 3'd0;
    localparam STATE_REGISTER      = 3'd1;
    localparam STATE_ERROR_FIRST   = 3'd2;
    localparam STATE_ERROR_SECOND  = 3'd3;
    localparam STATE_MEMORY_LAUNCH = 3'd4;
    localparam STATE_MEMORY_WAIT   = 3'd5;
    localparam STATE_MEMORY_DONE   = 3'd6;

    localparam REGISTER_CTRL       = 3'd0;
    localparam REGISTER_THRESHOLD  = 3'd1;
    localparam REGISTER_STATUS     = 3'd2;
    localparam REGISTER_DETECTIONS = 3'd3;

    // ID: block code 0xCB0F in bits 31:16, the metal revision in bits 11:8 and LANES in bits 7:0.
    localparam [15:0] BLOCK_CODE = 16'hCB0F;
    localparam [7:0]  LANE_COUNT = LANES[7:0];

    // SYNCHRONIZERS
    wire acknowledge_sync;
    wire reset_seen_sync;
    wire fabric_ack_sync;
    wire busy_sync;
    wire detection_sync;
    wire error_sync;

    sync_2ff u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    sync_2ff u_reset_seen_sync (
        .clk (hclk),
        .d   (compute_reset_seen),
        .q   (reset_seen_sync)
    );

    sync_2ff u_fabric_ack_sync (
        .clk (hclk),
        .d   (fabric_reset_ack),
        .q   (fabric_ack_sync)
    );

    sync_2ff u_busy_sync (
        .clk (hclk),
        .d   (engine_busy),
        .q   (busy_sync)
    );

    sync_2ff u_detection_sync (
        .clk (hclk),
        .d   (detection_toggle),
        .q   (detection_sync)
    );

    sync_2ff u_error_sync (
        .clk (hclk),
        .d   (error_toggle),
        .q   (error_sync)
    );

    // ADDRESS DECODE
    wire       address_phase;
    wire       register_space;
    wire       tap_space;
    wire       grid_space;
    wire       legal_access;
    wire [7:0] channel;
    wire [2:0] tap;
    wire [7:0] group;
    wire [7:0] position;
    wire [1:0] tap_memory;
    wire [7:0] tap_word;
    wire [6:0] grid_entry;
    reg  [2:0] decoded_state;

    assign address_phase = hsel && hready && htrans[1];
    assign register_space = (haddr[15:5] == 11'd0) && (haddr[4:2] <= 3'd4);
    assign tap_space = (haddr[15:13] == 3'b001) && (haddr[12:11] != 2'b11);
    assign grid_space = (haddr[15:9] == 7'b0011100);
    assign legal_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (register_space || tap_space || grid_space);

    // tap k of channel c at 0x2000 + 32 c + 4 k
    assign channel = haddr[12:5];
    assign tap = haddr[4:2];
    assign group = channel / LANE_COUNT;
    assign position = channel - group * LANE_COUNT;

    // a fifth lane keeps its taps in words 208 and up, spread over the four memories
    assign tap_memory = (position < 8'd4) ? position[1:0] : group[1:0];
    assign tap_word = (position < 8'd4) ? {group[5:0], tap[2:1]} : 8'd208 + {2'b00, group[5:2], tap[2:1]};

    // grid entry n at 0x3800 + 4 n
    assign grid_entry = haddr[8:2];

    always @(*) begin
        if (!legal_access)
            decoded_state = STATE_ERROR_FIRST;
        else if (register_space)
            decoded_state = STATE_REGISTER;
        else if (reset_seen_sync)
            decoded_state = STATE_ERROR_FIRST;
        else
            decoded_state = STATE_MEMORY_LAUNCH;
    end

    // DATA PHASE
    wire        register_clock;
    reg         ctrl_enable;
    reg  [15:0] threshold;
    reg  [2:0]  state;
    reg         phase_write;
    reg  [2:0]  phase_register;
    reg  [1:0]  phase_memory;
    reg  [7:0]  phase_word;
    reg         phase_half;
    reg  [31:0] read_word;
    reg         push_pending;
    wire        channel_idle;
    wire        push_launch;
    wire        memory_launch;
    wire        register_write;
    wire        config_write;
    wire        status_write;

    // After a fabric reset the reset flag must make a round trip first, because a request
    // dropped by the reset may still be on its way to clk.
    assign channel_idle = !request && !acknowledge_sync && !fabric_reset_seen && !fabric_ack_sync;
    assign push_launch = push_pending && channel_idle && !reset_seen_sync;
    assign memory_launch = (state == STATE_MEMORY_LAUNCH) && channel_idle && !push_pending && !reset_seen_sync;

    assign register_write = (state == STATE_REGISTER) && phase_write && hready;
    assign config_write = register_write && (phase_register == REGISTER_CTRL || phase_register == REGISTER_THRESHOLD);
    assign status_write = register_write && (phase_register == REGISTER_STATUS);

    always @(posedge hclk) begin
        if (address_phase && hreadyout) begin
            phase_write <= hwrite;
            phase_register <= haddr[4:2];
            if (grid_space) begin
                phase_memory <= grid_entry[1:0];
                phase_word <= {4'b1100, grid_entry[6:3]};
                phase_half <= grid_entry[2];
            end else begin
                phase_memory <= tap_memory;
                phase_word <= tap_word;
                phase_half <= tap[0];
            end
        end
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_ERROR_FIRST: begin
                    state <= STATE_ERROR_SECOND;
                end
                STATE_MEMORY_LAUNCH: begin
                    if (reset_seen_sync)
                        state <= STATE_ERROR_FIRST;
                    else if (memory_launch)
                        state <= STATE_MEMORY_WAIT;
                end
                STATE_MEMORY_WAIT: begin
                    if (reset_seen_sync)
                        state <= STATE_ERROR_FIRST;
                    else if (acknowledge_sync)
                        state <= response_error ? STATE_ERROR_FIRST : STATE_MEMORY_DONE;
                end
                default: begin
                    if (hready)
                        state <= address_phase ? decoded_state : STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge hclk) begin
        if (state == STATE_MEMORY_WAIT && acknowledge_sync && !phase_write)
            read_word <= read_data;
    end

    assign hreadyout = (state == STATE_IDLE) || (state == STATE_REGISTER) || (state == STATE_ERROR_SECOND) || (state == STATE_MEMORY_DONE);
    assign hresp = (state == STATE_ERROR_FIRST) || (state == STATE_ERROR_SECOND);

    // REQUEST CHANNEL
    always @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
            push_pending <= 1'b1;
            reset_ack <= 1'b0;
            fabric_reset_seen <= 1'b1;
        end else begin
            if (reset_seen_sync || (request && acknowledge_sync))
                request <= 1'b0;
            else if (push_launch || memory_launch)
                request <= 1'b1;

            if (config_write || reset_seen_sync)
                push_pending <= 1'b1;
            else if (push_launch)
                push_pending <= 1'b0;

            reset_ack <= reset_seen_sync && !request;

            if (fabric_ack_sync)
                fabric_reset_seen <= 1'b0;
        end
    end

    // held fields, never reset
    always @(posedge hclk) begin
        if (push_launch) begin
            request_kind <= KIND_PUSH;
            request_data <= {15'd0, ctrl_enable, threshold};
        end else if (memory_launch) begin
            request_kind <= phase_write ? KIND_WRITE : KIND_READ;
            request_memory <= phase_memory;
            request_word <= phase_word;
            request_half <= phase_half;
            request_data <= hwdata;
        end
    end

    // REGISTER FILE
    clk_gate u_register_gate (
        .clk         (hclk),
        .enable      (config_write || !hresetn),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    always @(posedge register_clock) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b0;
            threshold <= 16'h0100;
        end else begin
            if (register_write && phase_register == REGISTER_CTRL)
                ctrl_enable <= hwdata[0];
            if (register_write && phase_register == REGISTER_THRESHOLD)
                threshold <= hwdata[15:0];
        end
    end

    // STATUS
    // The toggles pass one more flop than the fabric reset's acknowledge, so the edge of
    // their clear arrives while the acknowledge still masks it.
    reg        detection_delayed;
    reg        detection_previous;
    reg        error_delayed;
    reg        error_previous;
    reg        packet_error;
    reg [15:0] detections;
    wire       detection_event;
    wire       error_event;

    always @(posedge hclk) begin
        detection_delayed <= detection_sync;
        detection_previous <= detection_delayed;
        error_delayed <= error_sync;
        error_previous <= error_delayed;
    end

    assign detection_event = (detection_delayed != detection_previous) && !fabric_reset_seen && !fabric_ack_sync;
    assign error_event = (error_delayed != error_previous) && !fabric_reset_seen && !fabric_ack_sync;

    always @(posedge hclk) begin
        if (!hresetn) begin
            detections <= 16'd0;
            packet_error <= 1'b0;
        end else begin
            if (detection_event)
                detections <= detections + 16'd1;

            if (error_event)
                packet_error <= 1'b1;
            else if (status_write && hwdata[2])
                packet_error <= 1'b0;
        end
    end

    // REVISION
    // Tie cells that a metal-only change can swap, all low in the base layers
    wire [3:0]  revision;
    wire [31:0] identifier;

    revision_ties u_revision (
        .revision (revision)
    );

    assign identifier = {BLOCK_CODE, 4'd0, revision, LANE_COUNT};

    // READ DATA
    reg [31:0] register_value;

    always @(*) begin
        case (phase_register)
            REGISTER_CTRL:       register_value = {31'd0, ctrl_enable};
            REGISTER_THRESHOLD:  register_value = {16'd0, threshold};
            REGISTER_STATUS:     register_value = {29'd0, packet_error, reset_seen_sync, busy_sync};
            REGISTER_DETECTIONS: register_value = {16'd0, detections};
            default:             register_value = identifier;
        endcase
    end

    assign hrdata = (state == STATE_MEMORY_DONE) ? read_word : register_value;

endmodule
