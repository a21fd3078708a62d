// List order: higher power first, the smaller offset first on equal power
module sorter_rank (
    input  logic [11:0] a_offset,
    input  logic [23:0] a_power,
    input  logic [11:0] b_offset,
    input  logic [23:0] b_power,
    output logic        a_above
);

    assign a_above = (a_power > b_power) || ((a_power == b_power) && (a_offset < b_offset));

endmodule
