// Offset relation of a list entry to the candidate: neighbour, and the echo
// window and bound shift for either of the two being the weaker
module sorter_echo (
    input  logic [11:0] entry_offset,
    input  logic [11:0] cand_offset,
    output logic        neighbour,
    output logic        weak_relate,
    output logic [3:0]  weak_shift,
    output logic        strong_relate,
    output logic [3:0]  strong_shift
);

    logic signed [12:0] distance;
    logic signed [12:0] back_distance;
    logic signed [8:0]  weak_symbols;
    logic signed [8:0]  strong_symbols;
    logic               weak_on_grid;
    logic               strong_on_grid;

    // shift of the echo bound from the number of overlapping symbols
    function automatic logic [2:0] echo_shift(input logic signed [8:0] m);
        logic [6:0] overlap;
        if (m < 0) begin
            overlap = 7'(9'sd16 + m);
        end else if (m <= 9'sd64) begin
            overlap = 7'd16;
        end else begin
            overlap = 7'(9'sd80 - m);
        end
        if (overlap >= 7'd12) begin
            echo_shift = 3'd0;
        end else if (overlap >= 7'd8) begin
            echo_shift = 3'd1;
        end else if (overlap >= 7'd6) begin
            echo_shift = 3'd2;
        end else if (overlap >= 7'd4) begin
            echo_shift = 3'd3;
        end else if (overlap == 7'd3) begin
            echo_shift = 3'd4;
        end else if (overlap == 7'd2) begin
            echo_shift = 3'd5;
        end else begin
            echo_shift = 3'd7;
        end
    endfunction

    // Off the grid (residue 2 to 31) the bound is 3 steps lower, and that
    // includes m = 0, where only the grid residues 0 and 1 are exempt.
    function automatic logic [3:0] bound_shift(input logic signed [8:0] m, input logic on_grid);
        bound_shift = {1'b0, echo_shift(m)} + (on_grid ? 4'd0 : 4'd3);
    endfunction

    function automatic logic in_window(input logic signed [8:0] m, input logic on_grid);
        in_window = (m >= -9'sd15) && (m <= 9'sd79) && !((m == 9'sd0) && on_grid);
    endfunction

    // The distance runs from the stronger to the weaker, so it is the
    // entry's own distance when the entry is weaker. Both are subtracted
    // side by side rather than negating one.
    assign distance = $signed({1'b0, entry_offset}) - $signed({1'b0, cand_offset});
    assign back_distance = $signed({1'b0, cand_offset}) - $signed({1'b0, entry_offset});
    assign neighbour = (distance == 13'sd1) || (back_distance == 13'sd1);

    assign weak_symbols = 9'($signed(distance[12:5]));
    assign weak_on_grid = (distance[4:1] == 4'd0);
    assign strong_symbols = 9'($signed(back_distance[12:5]));
    assign strong_on_grid = (back_distance[4:1] == 4'd0);

    assign weak_relate = in_window(weak_symbols, weak_on_grid);
    assign weak_shift = bound_shift(weak_symbols, weak_on_grid);
    assign strong_relate = in_window(strong_symbols, strong_on_grid);
    assign strong_shift = bound_shift(strong_symbols, strong_on_grid);

endmodule
