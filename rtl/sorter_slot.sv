// One sorter list slot, clocked only when it is written
module sorter_slot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        write,
    input  logic [11:0] offset_in,
    input  logic [23:0] power_in,
    output logic [11:0] offset,
    output logic [23:0] power
);

    logic slot_clock;

    clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
            offset <= '0;
            power <= '0;
        end else begin
            offset <= offset_in;
            power <= power_in;
        end
    end

endmodule
