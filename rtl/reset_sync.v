// Compute reset synchronizer, two plain flops sampling rst_n on clk.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    reg rst_n_sampled;
    reg reset_active;

    always @(posedge clk) begin
        rst_n_sampled <= rst_n;
        reset_active <= !rst_n_sampled;
    end

    assign rst = reset_active;

endmodule
