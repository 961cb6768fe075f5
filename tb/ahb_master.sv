`timescale 1ns/1ps

module ahb_master #(
    parameter MAX_TRANSFERS = 2048
) (
    input  wire         hclk,
    input  wire         sample,           // pulse just before each rising hclk edge
    output logic        hresetn = 1'b0,
    output logic        hsel = 1'b0,
    output logic [15:0] haddr = 16'h0000,
    output logic [1:0]  htrans = 2'b00,
    output logic        hwrite = 1'b0,
    output logic [2:0]  hsize = 3'b010,
    output logic [31:0] hwdata = 32'h0000_0000,
    output logic        other_ready = 1'b1,   // hreadyout of the other slave on the bus
    input  wire         hready,
    input  wire         hreadyout,
    input  wire         hresp,
    input  wire [31:0]  hrdata
);

    localparam [1:0] IDLE = 2'b00;
    localparam [1:0] NONSEQ = 2'b10;

    // TRANSFER LIST
    logic [15:0] command_address [0:MAX_TRANSFERS-1];
    logic        command_select  [0:MAX_TRANSFERS-1];   // 0: a transfer to the other slave
    int          command_stall   [0:MAX_TRANSFERS-1];   // wait states of the other slave
    logic        command_write   [0:MAX_TRANSFERS-1];
    logic [2:0]  command_size    [0:MAX_TRANSFERS-1];
    logic [1:0]  command_trans   [0:MAX_TRANSFERS-1];
    logic [31:0] command_wdata   [0:MAX_TRANSFERS-1];
    logic        result_error    [0:MAX_TRANSFERS-1];
    logic [31:0] result_rdata    [0:MAX_TRANSFERS-1];
    int          result_waits    [0:MAX_TRANSFERS-1];
    int          count = 0;

    int   protocol_errors = 0;
    logic abandoned = 1'b0;               // the last list was cut short by a fabric reset

    // ENDED TRANSFERS
    // Every data phase to this slave that ends or is cut by a fabric reset, in order, so that the
    // bench can count the memory accesses that the fabric asked for.
    localparam int ENDED_RING = 1024;
    logic [15:0] ended_address [0:ENDED_RING-1];
    logic        ended_write [0:ENDED_RING-1];
    logic [2:0]  ended_size [0:ENDED_RING-1];
    logic        ended_error [0:ENDED_RING-1];
    logic        ended_cut [0:ENDED_RING-1];
    int          ended_count = 0;

    task automatic note_end(input int index, input logic error, input logic cut);
        if (command_select[index] && command_trans[index][1]) begin
            ended_address[ended_count % ENDED_RING] = command_address[index];
            ended_write[ended_count % ENDED_RING] = command_write[index];
            ended_size[ended_count % ENDED_RING] = command_size[index];
            ended_error[ended_count % ENDED_RING] = error;
            ended_cut[ended_count % ENDED_RING] = cut;
            ended_count++;
        end
    endtask

    task automatic clear();
        count = 0;
    endtask

    task automatic push(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                        input logic [2:0] size = 3'b010, input logic [1:0] trans = NONSEQ);
        if (count >= MAX_TRANSFERS) begin
            $display("BENCH FAIL ahb: transfer list full");
            protocol_errors++;
        end else begin
            command_address[count] = address;
            command_select[count] = 1'b1;
            command_stall[count] = 0;
            command_write[count] = write;
            command_wdata[count] = wdata;
            command_size[count] = size;
            command_trans[count] = trans;
            result_error[count] = 1'b0;
            result_rdata[count] = 32'h0;
            result_waits[count] = 0;
            count++;
        end
    endtask

    // A write to the other slave on the bus, which holds hready low for the given number of
    // cycles in its data phase.
    task automatic push_other(input int waits);
        push(16'hF000, 1'b1, 32'h0);
        if (count > 0) begin
            command_select[count - 1] = 1'b0;
            command_stall[count - 1] = waits;
        end
    endtask

    // SAMPLING
    // Slave outputs are taken just before the rising edge, and the bus is driven at the
    // falling edge, so the order of processes within one time step never matters.
    logic        sampled_hresetn = 1'b0;
    logic        sampled_hready = 1'b1;
    logic        sampled_hreadyout = 1'b1;
    logic        sampled_hresp = 1'b0;
    logic [31:0] sampled_hrdata = 32'h0;

    always @(posedge sample) begin
        sampled_hresetn = hresetn;
        sampled_hready = (hready !== 1'b0);
        sampled_hreadyout = hreadyout;
        sampled_hresp = hresp;
        sampled_hrdata = hrdata;
    end

    // SEQUENCER
    int   requests = 0;
    int   completions = 0;
    int   reset_cycles = 6;
    logic running = 1'b0;
    int   issue = 0;
    int   address_index = 0;
    int   data_index = 0;
    logic address_pending = 1'b0;
    logic data_pending = 1'b0;
    int   other_waits = 0;

    // Runs the list back to back and returns when the last data phase has ended.
    task automatic run();
        int ticket;
        if (count == 0)
            return;
        requests++;
        ticket = requests;
        while (completions != ticket)
            @(negedge hclk);
    endtask

    // Holds the fabric reset for the given number of rising edges. A transfer list started
    // with run() while the reset is held begins in the first cycle after it.
    task automatic fabric_reset(input int cycles);
        reset_cycles = cycles;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
        clear();
        push(address, 1'b0, 32'h0);
        run();
        data = result_rdata[0];
        error = result_error[0];
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
        clear();
        push(address, 1'b1, data);
        run();
        error = result_error[0];
    endtask

    task automatic drive_address(input int index);
        hsel = command_select[index];
        haddr = command_address[index];
        htrans = command_trans[index];
        hwrite = command_write[index];
        hsize = command_size[index];
    endtask

    task automatic drive_idle();
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    endtask

    // PROTOCOL CHECKS
    logic       previous_hreadyout = 1'b1;
    logic       previous_hresp = 1'b0;
    logic       phase_transfer = 1'b0;
    logic       phase_idle = 1'b0;
    int         cycles_out_of_reset = 0;
    logic       hresetn_before = 1'b1;

    task automatic protocol_error(input string message);
        protocol_errors++;
        if (protocol_errors <= 10)
            $display("BENCH FAIL ahb: %s at %0.3f ns", message, $realtime);
    endtask

    task automatic check_edge();
        if (cycles_out_of_reset >= 1) begin
            if ($isunknown(sampled_hreadyout) || $isunknown(sampled_hresp)) begin
                protocol_error("hreadyout or hresp unknown");
            end else begin
                if (!previous_hreadyout && previous_hresp && !(sampled_hreadyout && sampled_hresp))
                    protocol_error("ERROR response not completed in its second cycle");
                if (sampled_hreadyout && sampled_hresp && !(!previous_hreadyout && previous_hresp))
                    protocol_error("ERROR response without its first cycle");
                if (phase_idle && !(sampled_hreadyout && !sampled_hresp))
                    protocol_error("IDLE or BUSY transfer not answered with zero-wait OKAY");
                if (!phase_transfer && !phase_idle && !(sampled_hreadyout && !sampled_hresp))
                    protocol_error("hreadyout low or hresp high without a transfer");
            end
        end
        previous_hreadyout = sampled_hreadyout;
        previous_hresp = sampled_hresp;
        if (sampled_hready) begin
            phase_transfer = hsel && htrans[1];
            phase_idle = hsel && !htrans[1];
        end
    endtask

    // BUS PROCESS
    always @(negedge hclk) begin
        // the rising edge that has just passed
        if (!hresetn_before && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0))
            protocol_error($sformatf("hreadyout %b, hresp %b after an edge in the fabric reset", sampled_hreadyout, sampled_hresp));
        hresetn_before = sampled_hresetn;
        if (!sampled_hresetn) begin
            cycles_out_of_reset = 0;
            phase_transfer = 1'b0;
            phase_idle = 1'b0;
            previous_hreadyout = 1'b1;
            previous_hresp = 1'b0;
        end else begin
            check_edge();
            cycles_out_of_reset++;
            if (running && sampled_hready) begin
                if (data_pending) begin
                    result_error[data_index] = sampled_hresp;
                    result_rdata[data_index] = sampled_hrdata;
                    note_end(data_index, sampled_hresp, 1'b0);
                    if (command_select[data_index] && !command_write[data_index] && command_trans[data_index][1] && !sampled_hresp
                        && $isunknown(sampled_hrdata))
                        protocol_error($sformatf("read data unknown at 0x%04h", command_address[data_index]));
                end
                data_pending = address_pending;
                data_index = address_index;
                other_waits = (address_pending && !command_select[address_index]) ? command_stall[address_index] : 0;
                if (address_pending && command_write[address_index])
                    hwdata = command_wdata[address_index];
                if (issue < count) begin
                    drive_address(issue);
                    address_index = issue;
                    address_pending = 1'b1;
                    issue++;
                end else begin
                    drive_idle();
                    address_pending = 1'b0;
                end
                if (!address_pending && !data_pending) begin
                    running = 1'b0;
                    completions = requests;
                end
            end else if (running && data_pending) begin
                result_waits[data_index]++;
                if (other_waits > 0)
                    other_waits--;
            end
        end

        // the next rising edge
        if (reset_cycles > 0) begin
            hresetn = 1'b0;
            other_waits = 0;
            reset_cycles--;
            if (running) begin
                // the transfer is abandoned, its result is undefined
                if (data_pending)
                    note_end(data_index, 1'b1, 1'b1);
                abandoned = 1'b1;
                running = 1'b0;
                completions = requests;
            end
            drive_idle();
        end else begin
            hresetn = 1'b1;
            if (!running && completions != requests) begin
                drive_address(0);
                address_index = 0;
                address_pending = 1'b1;
                data_pending = 1'b0;
                issue = 1;
                abandoned = 1'b0;
                running = 1'b1;
            end
        end
        other_ready = (other_waits == 0);
    end

endmodule
