// Scans the final spectrum in S1 and keeps the four largest local peaks of the magnitude.
module peak_search (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire [15:0]  threshold,
    output reg          s1_ce,
    output reg  [7:0]   s1_addr,
    input  wire [127:0] s1_rdata,
    output reg          done,
    output wire [2:0]   peak_count,
    output wire [359:0] peak_table
);

    // Group j of read row k (rows 15, 0, 1, ..., 15, 0) is decided at position 16k + j,
    // with its row in line word 17, the row above in word 33 and the row below in word 1.
    //
    // Point 0 of a row needs the last point of the row below, which arrives only at
    // the end of that row. Its other conditions are kept in the deferred registers,
    // and it is completed in slot 0 of the group 0 decision one row later.

    // CLOCK GATE
    reg  running;
    wire search_clk;

    clk_gate u_clk_gate (
        .clk         (clk),
        .enable      (start | running | rst),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // SEQUENCE
    reg [8:0]  position;             // decision position, starts at -21
    reg [15:0] threshold_held;
    wire [4:0] row = position[8:4];
    wire [3:0] group = position[3:0];
    wire       deciding = (position <= 9'd272);

    always @(posedge search_clk) begin
        if (rst) begin
            running <= 1'b0;
            done <= 1'b0;
            s1_ce <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            done <= 1'b0;
            s1_ce <= 1'b1;
        end else begin
            done <= (position == 9'd273);
            if (position == 9'd274)
                running <= 1'b0;
            if (position == 9'd266)
                s1_ce <= 1'b0;
        end
    end

    always @(posedge search_clk) begin
        if (start) begin
            position <= 9'd491;
            s1_addr <= 8'd240;
            threshold_held <= threshold;
        end else begin
            position <= position + 9'd1;
            s1_addr <= s1_addr + 8'd1;
        end
    end

    // MAGNITUDE
    reg [15:0] absolute_i [0:3];
    reg [15:0] absolute_q [0:3];
    reg [63:0] magnitude_word;       // line position 0
    integer    slot_absolute;
    integer    slot_order;
    integer    slot_sum;
    integer    slot_window;
    integer    slot_compare;

    always @(posedge search_clk) begin
        for (slot_absolute = 0; slot_absolute < 4; slot_absolute = slot_absolute + 1) begin
            absolute_i[slot_absolute] <= s1_rdata[32 * slot_absolute + 15] ? (16'd0 - s1_rdata[32 * slot_absolute +: 16]) : s1_rdata[32 * slot_absolute +: 16];
            absolute_q[slot_absolute] <= s1_rdata[32 * slot_absolute + 31] ? (16'd0 - s1_rdata[32 * slot_absolute + 16 +: 16]) : s1_rdata[32 * slot_absolute + 16 +: 16];
        end
    end

    reg [15:0] larger [0:3];
    reg [15:0] smaller [0:3];

    always @(posedge search_clk) begin
        for (slot_order = 0; slot_order < 4; slot_order = slot_order + 1) begin
            larger[slot_order] <= (absolute_i[slot_order] > absolute_q[slot_order]) ? absolute_i[slot_order] : absolute_q[slot_order];
            smaller[slot_order] <= (absolute_i[slot_order] > absolute_q[slot_order]) ? absolute_q[slot_order] : absolute_i[slot_order];
        end
    end

    reg [18:0] magnitude_sum;
    reg [63:0] magnitude_next;

    always @(*) begin
        for (slot_sum = 0; slot_sum < 4; slot_sum = slot_sum + 1) begin
            magnitude_sum = {larger[slot_sum], 3'b000} + {2'b00, smaller[slot_sum], 1'b0} + {3'b000, smaller[slot_sum]};
            magnitude_next[16 * slot_sum +: 16] = magnitude_sum[18:3];
        end
    end

    always @(posedge search_clk)
        magnitude_word <= magnitude_next;

    // LINE
    reg [33 * 64 - 1:0] line;
    reg [15:0]          up_left_last;   // last point of line position 34

    always @(posedge search_clk) begin
        line <= {line[32 * 64 - 1:0], magnitude_word};
        up_left_last <= line[33 * 64 - 1 -: 16];
    end

    wire [15:0] right_first = magnitude_word[15:0];
    wire [63:0] word_below = line[1 * 64 - 1 -: 64];
    wire [15:0] below_left_last = line[2 * 64 - 1 -: 16];
    wire [15:0] centre_next_first = line[15 * 64 +: 16];
    wire [63:0] word_centre = line[17 * 64 - 1 -: 64];
    wire [15:0] centre_left_last = line[18 * 64 - 1 -: 16];
    wire [15:0] above_right_first = line[31 * 64 +: 16];
    wire [63:0] word_above = line[33 * 64 - 1 -: 64];

    // DEFERRED POINT 0
    reg [15:0] deferred_magnitude;    // m(e, 0)
    reg [15:0] deferred_right;        // m(e, 1)
    reg [15:0] deferred_above;        // m(e-1, 0)
    reg        deferred_partial;
    reg        right_of_last;         // m(e, a) >= m(e, a+1) for point 3 of the previous group

    // COMPARISONS
    wire       first_group = (group == 4'd0);
    wire       last_group = (group == 4'd15);

    reg [15:0] centre [0:3];
    reg [15:0] right [0:3];
    reg [15:0] above [0:3];
    reg [15:0] above_left [0:3];
    reg [15:0] above_right [0:3];
    reg [15:0] below [0:3];
    reg [15:0] below_left [0:3];
    reg [15:0] below_right [0:3];
    reg [15:0] below_left_subject;

    always @(*) begin
        for (slot_window = 0; slot_window < 4; slot_window = slot_window + 1) begin
            centre[slot_window] = word_centre[16 * slot_window +: 16];
            above[slot_window] = word_above[16 * slot_window +: 16];
            below[slot_window] = word_below[16 * slot_window +: 16];
        end
        for (slot_window = 0; slot_window < 3; slot_window = slot_window + 1) begin
            right[slot_window] = word_centre[16 * slot_window + 16 +: 16];
            above_right[slot_window] = word_above[16 * slot_window + 16 +: 16];
            below_right[slot_window] = word_below[16 * slot_window + 16 +: 16];
            above_left[slot_window + 1] = word_above[16 * slot_window +: 16];
            below_left[slot_window + 1] = word_below[16 * slot_window +: 16];
        end

        // wrap at the row ends
        right[3] = last_group ? deferred_magnitude : centre_next_first;
        above_right[3] = last_group ? deferred_above : above_right_first;
        below_right[3] = last_group ? centre_next_first : right_first;
        above_left[0] = first_group ? centre_left_last : up_left_last;
        below_left[0] = below_left_last;

        // point 0 of group 0 is compared with the row below for the deferred point
        below_left_subject = first_group ? deferred_magnitude : centre[0];
    end

    reg [3:0] over_threshold;
    reg [3:0] over_above;
    reg [3:0] over_above_left;
    reg [3:0] over_above_right;
    reg [3:0] not_below_right_neighbour;
    reg [3:0] not_below;
    reg [3:0] not_below_left;
    reg [3:0] not_below_right;
    reg [3:0] over_left;
    reg [3:0] peak;

    always @(*) begin
        for (slot_compare = 0; slot_compare < 4; slot_compare = slot_compare + 1) begin
            over_threshold[slot_compare] = centre[slot_compare] > threshold_held;
            over_above[slot_compare] = centre[slot_compare] > above[slot_compare];
            over_above_left[slot_compare] = centre[slot_compare] > above_left[slot_compare];
            over_above_right[slot_compare] = centre[slot_compare] > above_right[slot_compare];
            not_below_right_neighbour[slot_compare] = centre[slot_compare] >= right[slot_compare];
            not_below[slot_compare] = centre[slot_compare] >= below[slot_compare];
            not_below_right[slot_compare] = centre[slot_compare] >= below_right[slot_compare];
        end
        not_below_left[0] = below_left_subject >= below_left[0];
        for (slot_compare = 1; slot_compare < 4; slot_compare = slot_compare + 1)
            not_below_left[slot_compare] = centre[slot_compare] >= below_left[slot_compare];
        over_left[0] = ~right_of_last;
        for (slot_compare = 1; slot_compare < 4; slot_compare = slot_compare + 1)
            over_left[slot_compare] = ~not_below_right_neighbour[slot_compare - 1];
        peak = over_threshold & over_above & over_above_left & over_above_right & over_left
             & not_below_right_neighbour & not_below & not_below_left & not_below_right;
    end

    wire partial_first = over_threshold[0] & over_above[0] & over_above_left[0] & over_above_right[0]
                       & not_below_right_neighbour[0] & not_below[0] & not_below_right[0];
    wire deferred_peak = deferred_partial & ~right_of_last & not_below_left[0];

    always @(posedge search_clk) begin
        right_of_last <= not_below_right_neighbour[3];
        if (first_group) begin
            deferred_magnitude <= centre[0];
            deferred_right <= centre[1];
            deferred_above <= above[0];
            deferred_partial <= partial_first;
        end
    end

    // CANDIDATES
    // Peaks are never neighbours, so points 0 and 1 give at most one candidate and
    // points 2 and 3 another.
    wire       row_reported = deciding & (row >= 5'd1) & (row <= 5'd16);
    wire       deferred_reported = deciding & first_group & (row >= 5'd2);
    wire [3:0] row_elevation = row[3:0] - 4'd1;
    wire [3:0] deferred_elevation = row[3:0] - 4'd2;

    wire       slot0_peak = first_group ? (deferred_peak & deferred_reported) : (peak[0] & row_reported);
    wire       slot1_peak = peak[1] & row_reported;
    wire       slot2_peak = peak[2] & row_reported;
    wire       slot3_peak = peak[3] & row_reported;

    // entry: {below, above, right, left, position, magnitude}
    wire [89:0] slot0_entry = first_group
        ? {word_centre[15:0], deferred_above, deferred_right, centre_left_last, deferred_elevation, 6'd0, deferred_magnitude}
        : {below[0], above[0], right[0], centre_left_last, row_elevation, group, 2'd0, centre[0]};
    wire [89:0] slot1_entry = {below[1], above[1], right[1], centre[0], row_elevation, group, 2'd1, centre[1]};
    wire [89:0] slot2_entry = {below[2], above[2], right[2], centre[1], row_elevation, group, 2'd2, centre[2]};
    wire [89:0] slot3_entry = {below[3], above[3], right[3], centre[2], row_elevation, group, 2'd3, centre[3]};

    reg        candidate_a_valid;
    reg        candidate_b_valid;
    reg [89:0] candidate_a;
    reg [89:0] candidate_b;

    always @(posedge search_clk) begin
        if (rst | start) begin
            candidate_a_valid <= 1'b0;
            candidate_b_valid <= 1'b0;
        end else begin
            candidate_a_valid <= slot0_peak | slot1_peak;
            candidate_b_valid <= slot2_peak | slot3_peak;
        end
        candidate_a <= slot0_peak ? slot0_entry : slot1_entry;
        candidate_b <= slot2_peak ? slot2_entry : slot3_entry;
    end

    // BEST FOUR
    // Rank key is the magnitude, then the earlier scan position, so the deferred
    // point 0 of a row still ranks ahead of the later points of the same row.
    reg [89:0] entry [0:3];
    reg [3:0]  entry_valid;

    function better;
        input [89:0] first;
        input [89:0] second;
        begin
            better = {first[15:0], ~first[25:16]} > {second[15:0], ~second[25:16]};
        end
    endfunction

    reg [3:0]   ahead_of_a;
    reg [3:0]   ahead_of_b;
    reg         a_first;
    reg [3:0]   ahead_of_first;
    reg [3:0]   ahead_of_second;
    reg [4:0]   first_before;        // place k holds place k - 1 of ahead_of_first
    reg [4:0]   second_before;
    reg [3:0]   second_reached;
    reg [539:0] entry_stack;         // place k holds entry k - 2
    reg [5:0]   valid_stack;
    reg [89:0]  next_entry [0:3];
    reg [3:0]   next_valid;
    integer     place_merge;
    integer     place_update;

    // The entries ahead of a candidate form a thermometer code, because the list is
    // sorted with its valid entries first. The better candidate takes the first place
    // not ahead of it, and the other one the place after the first not ahead of it.
    always @(*) begin
        for (place_merge = 0; place_merge < 4; place_merge = place_merge + 1) begin
            ahead_of_a[place_merge] = entry_valid[place_merge] & better(entry[place_merge], candidate_a);
            ahead_of_b[place_merge] = entry_valid[place_merge] & better(entry[place_merge], candidate_b);
        end
        a_first = candidate_a_valid & (~candidate_b_valid | better(candidate_a, candidate_b));
        ahead_of_first = ~(candidate_a_valid | candidate_b_valid) ? 4'b1111 : (a_first ? ahead_of_a : ahead_of_b);
        ahead_of_second = ~(candidate_a_valid & candidate_b_valid) ? 4'b1111 : (a_first ? ahead_of_b : ahead_of_a);
        first_before = {ahead_of_first, 1'b1};
        second_before = {ahead_of_second, 1'b1};
        second_reached = {ahead_of_second[1:0], 2'b11};
        entry_stack = {entry[3], entry[2], entry[1], entry[0], 180'd0};
        valid_stack = {entry_valid, 2'b00};

        for (place_merge = 0; place_merge < 4; place_merge = place_merge + 1) begin
            if (ahead_of_first[place_merge]) begin
                next_entry[place_merge] = entry[place_merge];
                next_valid[place_merge] = entry_valid[place_merge];
            end else if (first_before[place_merge]) begin
                next_entry[place_merge] = a_first ? candidate_a : candidate_b;
                next_valid[place_merge] = 1'b1;
            end else if (~second_before[place_merge] & second_reached[place_merge]) begin
                next_entry[place_merge] = a_first ? candidate_b : candidate_a;
                next_valid[place_merge] = 1'b1;
            end else if (second_before[place_merge]) begin
                next_entry[place_merge] = entry_stack[90 * (place_merge + 1) +: 90];
                next_valid[place_merge] = valid_stack[place_merge + 1];
            end else begin
                next_entry[place_merge] = entry_stack[90 * place_merge +: 90];
                next_valid[place_merge] = valid_stack[place_merge];
            end
        end
    end

    always @(posedge search_clk) begin
        if (rst | start)
            entry_valid <= 4'd0;
        else
            entry_valid <= next_valid;
        for (place_update = 0; place_update < 4; place_update = place_update + 1)
            entry[place_update] <= next_entry[place_update];
    end

    // TABLE
    assign peak_count = {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]} + {2'b00, entry_valid[2]} + {2'b00, entry_valid[3]};
    assign peak_table = {entry[3], entry[2], entry[1], entry[0]};

    // CHECKS
    always @(posedge search_clk) begin
        if (!rst & start)
            assert (!running) else $error("peak_search: start while searching");
        if (!rst & running)
            assert (!(slot0_peak & slot1_peak) & !(slot2_peak & slot3_peak)) else $error("peak_search: neighbouring peaks");
        // A stopped S1 holds its last word. The words taken in the first cycle and from position 268 on
        // reach no decision.
        if (!rst & running & ((position >= 9'd492) | (position <= 9'd267)))
            assert ($past(s1_ce)) else $error("peak_search: S1 data taken without a read");
    end

endmodule
