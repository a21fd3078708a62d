// Offset relation of a list entry to the candidate: neighbour, and the echo
// grid, window and bound shift for either of the two being the stronger
module sorter_echo (
    input  logic [11:0] entry_offset,
    input  logic [11:0] cand_offset,
    output logic        neighbour,
    output logic        weak_relate,
    output logic [2:0]  weak_shift,
    output logic        strong_relate,
    output logic [2:0]  strong_shift
);

    logic signed [12:0] distance;
    logic signed [7:0]  distance_high;
    logic signed [8:0]  weak_symbols;
    logic signed [8:0]  strong_symbols;

    // shift of the power bound from the number of overlapping symbols
    function automatic logic [2:0] bound_shift(input logic signed [8:0] m);
        logic [6:0] overlap;
        if (m < 0) begin
            overlap = 7'(9'sd16 + m);
        end else if (m <= 9'sd64) begin
            overlap = 7'd16;
        end else begin
            overlap = 7'(9'sd80 - m);
        end
        if (overlap >= 7'd12) begin
            bound_shift = 3'd0;
        end else if (overlap >= 7'd8) begin
            bound_shift = 3'd1;
        end else if (overlap >= 7'd6) begin
            bound_shift = 3'd2;
        end else if (overlap >= 7'd4) begin
            bound_shift = 3'd3;
        end else if (overlap == 7'd3) begin
            bound_shift = 3'd4;
        end else if (overlap == 7'd2) begin
            bound_shift = 3'd5;
        end else begin
            bound_shift = 3'd7;
        end
    endfunction

    function automatic logic in_window(input logic signed [8:0] m);
        in_window = (m >= -9'sd15) && (m <= 9'sd79) && (m != 9'sd0);
    endfunction

    assign distance = $signed({1'b0, entry_offset}) - $signed({1'b0, cand_offset});
    assign distance_high = distance[12:5];
    assign neighbour = (distance == 13'sd1) || (distance == -13'sd1);

    // The echo distance runs from the stronger to the weaker, so it is the
    // entry's own distance when the entry is weaker and its negation otherwise.
    assign weak_symbols = 9'(distance_high);
    assign strong_symbols = (distance[4:0] == 5'd0) ? -9'(distance_high) : ~9'(distance_high);
    assign weak_relate = (distance[4:1] == 4'd0) && in_window(weak_symbols);
    assign strong_relate = ((distance[4:0] == 5'd0) || (distance[4:0] == 5'd31)) && in_window(strong_symbols);
    assign weak_shift = bound_shift(weak_symbols);
    assign strong_shift = bound_shift(strong_symbols);

endmodule
