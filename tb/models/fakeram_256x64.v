// Simulation model of the 256 x 64 memory macro, with power-up fills and a preload back door.
`ifndef SRAM_MODEL_STATE
`define SRAM_MODEL_STATE
// Shared by both memory models, so that a preload line taken by no instance is found.
package sram_model_state;
    localparam int PRELOAD_LINES = 4096;

    bit preload_named [0:PRELOAD_LINES-1];     // line names an instance
    int preload_takers [0:PRELOAD_LINES-1];
    int preload_last = 0;
    bit preload_checked = 1'b0;
    bit fill_announced = 1'b0;

    task automatic name_line(input int number);
        preload_named[number] = 1'b1;
        if (number > preload_last)
            preload_last = number;
    endtask

    task automatic take_line(input int number);
        preload_takers[number] = preload_takers[number] + 1;
    endtask

    function automatic bit first_check();
        first_check = !preload_checked;
        preload_checked = 1'b1;
    endfunction

    function automatic bit first_fill();
        first_fill = !fill_announced;
        fill_announced = 1'b1;
    endfunction

    // ACCESS COUNTS
    // Reads and writes of the block's eight memories, taken at their ports, where the bench
    // reads them without a reference into the design.
    localparam int MEMORIES = 8;

    longint memory_reads [0:MEMORIES-1];
    longint memory_writes [0:MEMORIES-1];
    longint memory_unknown [0:MEMORIES-1];      // edges with ce_in or we_in unknown

    function automatic string memory_name(input int number);
        case (number)
            0: return "u_chbuf0";
            1: return "u_chbuf1";
            2: return "u_tapmem0";
            3: return "u_tapmem1";
            4: return "u_tapmem2";
            5: return "u_tapmem3";
            6: return "u_spec0";
            default: return "u_spec1";
        endcase
    endfunction

    task automatic count_access(input int number, input logic ce, input logic we);
        if (ce === 1'b1 && we === 1'b1)
            memory_writes[number]++;
        else if (ce === 1'b1 && we === 1'b0)
            memory_reads[number]++;
        else if (ce !== 1'b0)
            memory_unknown[number]++;
    endtask
endpackage
`endif

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    import sram_model_state::*;

    localparam BITS = 64;
    localparam WORDS = 256;

    reg [BITS-1:0] mem [0:WORDS-1];

    // POWER-UP STATE
    localparam FILL_NONE = 0;
    localparam FILL_ONES = 1;
    localparam FILL_RANDOM = 2;

    integer        fill_mode = FILL_NONE;
    reg [63:0]     random_state = 64'd1;
    reg            idle_given = 1'b0;
    reg [BITS-1:0] idle_word = {BITS{1'b0}};
    reg [BITS-1:0] idle_random;
    string         instance_path;

    task automatic draw(output reg [BITS-1:0] word);
        for (int part = 0; part < BITS / 64; part++) begin
            random_state = random_state ^ (random_state >> 12);
            random_state = random_state ^ (random_state << 25);
            random_state = random_state ^ (random_state >> 27);
            word[64*part +: 64] = random_state * 64'h2545_F491_4F6C_DD1D;
        end
    endtask

    // Netlists name the macro with an escaped identifier, which may carry a prefix or slashes
    // from flattening, so the path is compared as a plain tail with slashes read as dots.
    function automatic string plain_path(input string path);
        string result = "";
        for (int i = 0; i < path.len(); i++)
            if (path[i] == "/")
                result = {result, "."};
            else if (path[i] != "\\" && path[i] != " ")
                result = {result, path.substr(i, i)};
        return result;
    endfunction

    function automatic bit path_matches(input string tail);
        string plain = plain_path(tail);
        int    offset = instance_path.len() - plain.len();
        if (plain.len() == 0 || offset < 0)
            return 1'b0;
        return instance_path.substr(offset, instance_path.len() - 1) == plain;
    endfunction

    function automatic bit all_digits(input string text, input bit hex);
        if (text.len() == 0)
            return 1'b0;
        for (int i = 0; i < text.len(); i++)
            if (!(text[i] >= "0" && text[i] <= "9"
                  || hex && (text[i] >= "a" && text[i] <= "f" || text[i] >= "A" && text[i] <= "F")))
                return 1'b0;
        return 1'b1;
    endfunction

    // Space, tab, CR and LF separate words. Beyond three words the count goes on, so a long
    // line can be refused.
    task automatic split_line(input string line, output string first, output string second,
                              output string third, output int count);
        string word = "";
        first = "";
        second = "";
        third = "";
        count = 0;
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || line[i] <= 8'd32) begin
                if (word.len() > 0) begin
                    case (count)
                        0: first = word;
                        1: second = word;
                        2: third = word;
                        default: ;
                    endcase
                    count++;
                end
                word = "";
            end else begin
                word = {word, line.substr(i, i)};
            end
        end
    endtask

    // A task output into a memory word crashes Icarus, so whole words go through a variable.
    task automatic fill_word(output reg [BITS-1:0] word);
        if (fill_mode == FILL_ONES)
            word = {BITS{1'b1}};
        else
            draw(word);
    endtask

    task automatic apply_fill();
        string         fill;
        integer        seed;
        reg [BITS-1:0] word;
        if (!$value$plusargs("sram_fill=%s", fill))
            return;
        if (fill == "ones") begin
            fill_mode = FILL_ONES;
        end else if (fill == "random") begin
            fill_mode = FILL_RANDOM;
            if (!$value$plusargs("sram_seed=%d", seed))
                $fatal(1, "%s: +sram_fill=random needs +sram_seed=N", instance_path);
            // each instance draws its own sequence, the same in the RTL and in a netlist
            random_state = {32'h9E37_79B9, seed};
            for (int i = 0; i < instance_path.len(); i++)
                random_state = (random_state ^ {56'd0, instance_path[i]}) * 64'h0000_0100_0000_01B3;
            if (random_state == 64'd0)
                random_state = 64'd1;
        end else begin
            $fatal(1, "%s: +sram_fill=%s is neither ones nor random", instance_path, fill);
        end
        if (first_fill()) begin
            if (fill_mode == FILL_RANDOM)
                $display("memory models: sram_fill=random sram_seed=%0d", seed);
            else
                $display("memory models: sram_fill=ones");
        end
        for (int w = 0; w < WORDS; w++) begin
            fill_word(word);
            mem[w] = word;
        end
        fill_word(word);
        rd_out = word;
    endtask

    // PRELOAD BACK DOOR
    // A line holds an instance, a word and a value in hex, or a comment after # or //. The
    // instance is a tail of the model's path, and the word is 0..255 or idle, the data a read
    // returns while ce_in is low.
    task automatic apply_preload();
        string         file_name;
        string         line;
        string         tail;
        string         word_text;
        string         value_text;
        integer        handle;
        integer        number;
        integer        count;
        integer        taken;
        reg [BITS+3:0] value;
        if (!$value$plusargs("sram_preload=%s", file_name))
            return;
        handle = $fopen(file_name, "r");
        if (handle == 0)
            $fatal(1, "%s: cannot read preload file %s", instance_path, file_name);
        number = 0;
        taken = 0;
        while ($fgets(line, handle) != 0) begin
            number++;
            split_line(line, tail, word_text, value_text, count);
            if (count == 0 || tail.substr(0, 0) == "#" || tail.substr(0, 1) == "//")
                continue;
            if (number >= PRELOAD_LINES)
                $fatal(1, "%s: %s has more than %0d lines", instance_path, file_name,
                       PRELOAD_LINES - 1);
            name_line(number);
            if (count != 3 || !all_digits(value_text, 1'b1) || !(word_text == "idle"
                    || all_digits(word_text, 1'b0) && word_text.atoi() < WORDS))
                $fatal(1, "%s: %s line %0d unreadable: %s", instance_path, file_name, number, line);
            if (!path_matches(tail))
                continue;
            if (value_text.len() > BITS / 4 || $sscanf(value_text, "%h", value) != 1)
                $fatal(1, "%s: %s line %0d: value %s is wider than %0d bits", instance_path,
                       file_name, number, value_text, BITS);
            if (word_text == "idle") begin
                idle_given = 1'b1;
                idle_word = value[BITS-1:0];
                rd_out = idle_word;
            end else begin
                mem[word_text.atoi()] = value[BITS-1:0];
            end
            take_line(number);
            taken++;
        end
        $fclose(handle);
        if (taken > 0)
            $display("%s: %0d preload lines from %s", instance_path, taken, file_name);
    endtask

    // The block's eight memories are found by instance name, and other instances count nothing.
    int memory_number = -1;

    initial begin
        instance_path = plain_path($sformatf("%m"));
        for (int number = 0; number < MEMORIES; number++)
            if (path_matches({memory_name(number), ".u_macro"}))
                memory_number = number;
        apply_fill();
        apply_preload();
    end

    // Every model has read the file before the first clock edge, so the first to see an edge
    // checks that each line went to exactly one instance.
    task automatic check_preload();
        string file_name;
        if (!$value$plusargs("sram_preload=%s", file_name))
            return;
        if (preload_last == 0)
            $fatal(1, "memory models: %s names no memory instance", file_name);
        for (int number = 1; number <= preload_last; number++)
            if (preload_named[number] && preload_takers[number] != 1)
                $fatal(1, "memory models: %s line %0d names %0d memory instances, not one",
                       file_name, number, preload_takers[number]);
    endtask

    // ARRAY
    // A read while ce_in is low gives unknown data, as in the kit's model. A fill puts its own
    // stand-in there (ones, or a new random word each edge), and a preloaded idle word wins.
    always @(posedge clk) begin
        if (first_check())
            check_preload();
        if (memory_number >= 0)
            count_access(memory_number, ce_in, we_in);
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int w = 0; w < WORDS; w++)
                    mem[w] <= {BITS{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else if (idle_given) begin
            rd_out <= idle_word;
        end else if (fill_mode == FILL_ONES) begin
            rd_out <= {BITS{1'b1}};
        end else if (fill_mode == FILL_RANDOM) begin
            draw(idle_random);
            rd_out <= idle_random;
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
