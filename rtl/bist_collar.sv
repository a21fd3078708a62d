// Registered compare of one SRAM's read data against the March background
module bist_collar #(
    parameter int W = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         compare,
    input  logic [W-1:0] expected,
    input  logic [W-1:0] dout,
    output logic         mismatch
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= compare && dout != expected;
        end
    end

endmodule
