// Detection sequencer: starts the engine on a full channel-buffer half and runs the phases.
module det_ctrl (
    input  wire         clk,
    input  wire         rst,

    input  wire [1:0]   half_full,
    input  wire [15:0]  half0_tuser,
    input  wire [15:0]  half1_tuser,
    output reg  [1:0]   release_half,
    output reg  [1:0]   chbuf_read_select,   // bf_core owns the read port of that half
    output reg          chbuf_rdata_half,

    input  wire         config_enable,
    input  wire [15:0]  config_threshold,
    input  wire         memory_claim,
    output reg          busy,

    output reg          bf_start,
    input  wire         bf_cal_done,
    input  wire         bf_done,
    input  wire         bf_clipped,

    output reg          search_start,
    output reg          search_owns_s1,
    output reg  [15:0]  search_threshold,
    input  wire         search_done,

    input  wire         pk_empty,
    output reg          refine_start,
    input  wire         refine_done,
    output reg          pk_load,
    output reg  [15:0]  pk_load_tuser,
    output reg          pk_load_clipped,

    input  wire         pk_tvalid,
    input  wire         pk_tready,
    input  wire         pk_tlast,
    input  wire         toggle_clear,
    output reg          detection_toggle
);

    // PHASE STATE
    reg         read_half;
    reg         calibrating;
    reg         core_running;
    reg         spectrum_ready;
    reg         waiting_empty;
    reg         refining;
    reg  [15:0] front_tuser;

    wire start;
    wire search_begin;
    wire refine_begin;
    wire calibrating_next;
    wire core_running_next;
    wire spectrum_ready_next;
    wire searching_next;
    wire waiting_empty_next;
    wire refining_next;

    // The next calibration may start once the search has read S1, while the previous
    // detection waits for pk_out and refines.
    assign start = (read_half ? half_full[1] : half_full[0]) && config_enable && !memory_claim
                   && !core_running && !spectrum_ready && !search_owns_s1;
    assign search_begin = spectrum_ready && !search_owns_s1 && !waiting_empty && !refining;
    assign refine_begin = waiting_empty && pk_empty;

    assign calibrating_next = start || (calibrating && !bf_cal_done);
    assign core_running_next = start || (core_running && !bf_done);
    assign spectrum_ready_next = (core_running && bf_done) || (spectrum_ready && !search_begin);
    assign searching_next = search_begin || (search_owns_s1 && !search_done);
    assign waiting_empty_next = (search_owns_s1 && search_done) || (waiting_empty && !refine_begin);
    assign refining_next = refine_begin || (refining && !refine_done);

    always @(posedge clk) begin
        if (rst) begin
            read_half <= 1'b0;
            calibrating <= 1'b0;
            core_running <= 1'b0;
            spectrum_ready <= 1'b0;
            search_owns_s1 <= 1'b0;
            waiting_empty <= 1'b0;
            refining <= 1'b0;
            busy <= 1'b0;
            bf_start <= 1'b0;
            search_start <= 1'b0;
            refine_start <= 1'b0;
            pk_load <= 1'b0;
            release_half <= 2'b00;
            chbuf_read_select <= 2'b00;
        end else begin
            calibrating <= calibrating_next;
            core_running <= core_running_next;
            spectrum_ready <= spectrum_ready_next;
            search_owns_s1 <= searching_next;
            waiting_empty <= waiting_empty_next;
            refining <= refining_next;
            busy <= core_running_next || spectrum_ready_next || searching_next || waiting_empty_next || refining_next;

            bf_start <= start;
            search_start <= search_begin;
            refine_start <= refine_begin;
            pk_load <= refining && refine_done;

            if (start)
                chbuf_read_select <= read_half ? 2'b10 : 2'b01;
            else if (calibrating && bf_cal_done)
                chbuf_read_select <= 2'b00;

            if (calibrating && bf_cal_done) begin
                release_half <= read_half ? 2'b10 : 2'b01;
                read_half <= !read_half;
            end else begin
                release_half <= 2'b00;
            end
        end
    end

    // DETECTION DATA
    // The threshold is read by the search only, which ends before the next start.
    always @(posedge clk) begin
        if (start) begin
            chbuf_rdata_half <= read_half;
            front_tuser <= read_half ? half1_tuser : half0_tuser;
            search_threshold <= config_threshold;
        end

        if (search_begin) begin
            pk_load_tuser <= front_tuser;
            pk_load_clipped <= bf_clipped;
        end
    end

    // PACKETS SENT
    // A compute reset leaves the toggle alone, so a packet sent just before it is still counted.
    always @(posedge clk) begin
        if (toggle_clear)
            detection_toggle <= 1'b0;
        else if (pk_tvalid && pk_tready && pk_tlast)
            detection_toggle <= !detection_toggle;
    end

endmodule
