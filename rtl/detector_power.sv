// Preamble correlation over one history row and its power, three pipeline stages
module detector_power (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [239:0] taps,
    input  logic [15:0]  newest,
    output logic [23:0]  power
);

    localparam logic [15:0] PREAMBLE = 16'h2983;

    logic [15:0]        symbol [16];
    logic signed [10:0] group_i [4];
    logic signed [10:0] group_q [4];
    logic signed [10:0] group_i_q [4];
    logic signed [10:0] group_q_q [4];
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;
    logic [10:0]        magnitude_i_q;
    logic [10:0]        magnitude_q_q;
    logic [23:0]        partial [22];
    logic [23:0]        sum_of_squares;

    always_comb begin
        for (int i = 0; i < 15; i++) begin
            symbol[i] = taps[16 * i +: 16];
        end
        symbol[15] = newest;
    end

    // pattern signs, four symbols per group
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            group_i[g] = '0;
            group_q[g] = '0;
            for (int i = 4 * g; i < 4 * g + 4; i++) begin
                if (PREAMBLE[15 - i]) begin
                    group_i[g] = group_i[g] - 11'(signed'(symbol[i][7:0]));
                    group_q[g] = group_q[g] - 11'(signed'(symbol[i][15:8]));
                end else begin
                    group_i[g] = group_i[g] + 11'(signed'(symbol[i][7:0]));
                    group_q[g] = group_q[g] + 11'(signed'(symbol[i][15:8]));
                end
            end
        end
    end

    assign sum_i = 12'(group_i_q[0]) + 12'(group_i_q[1]) + 12'(group_i_q[2]) + 12'(group_i_q[3]);
    assign sum_q = 12'(group_q_q[0]) + 12'(group_q_q[1]) + 12'(group_q_q[2]) + 12'(group_q_q[3]);

    // Both squares as one sum of partial products: bit k of a magnitude adds
    // 2^2k and, for every higher bit j, 2^(j+k+1).
    always_comb begin
        for (int k = 0; k < 11; k++) begin
            partial[k] = magnitude_i_q[k] ? ((24'(1) << (2 * k)) | ((24'(magnitude_i_q) >> (k + 1)) << (2 * k + 2))) : '0;
            partial[11 + k] = magnitude_q_q[k] ? ((24'(1) << (2 * k)) | ((24'(magnitude_q_q) >> (k + 1)) << (2 * k + 2))) : '0;
        end
    end

    always_comb begin
        sum_of_squares = '0;
        for (int r = 0; r < 22; r++) begin
            sum_of_squares = sum_of_squares + partial[r];
        end
    end

    // The correlation stays within -1928..1912, so its magnitude fits eleven bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < 4; g++) begin
                group_i_q[g] <= '0;
                group_q_q[g] <= '0;
            end
            magnitude_i_q <= '0;
            magnitude_q_q <= '0;
            power <= '0;
        end else begin
            group_i_q <= group_i;
            group_q_q <= group_q;
            magnitude_i_q <= sum_i[11] ? 11'(-sum_i) : sum_i[10:0];
            magnitude_q_q <= sum_q[11] ? 11'(-sum_q) : sum_q[10:0];
            power <= sum_of_squares;
        end
    end

endmodule
