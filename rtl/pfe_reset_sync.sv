module pfe_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= rst_n_in;
        second_stage <= first_stage;
    end

    assign rst = ~second_stage;

endmodule
