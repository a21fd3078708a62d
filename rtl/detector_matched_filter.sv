// Sixteen-chip matched filter on the quantized sample stream of one pass
module detector_matched_filter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [7:0]        sample,
    output logic signed [7:0] y_i,
    output logic signed [7:0] y_q
);

    localparam logic [15:0] CODE = 16'h0EA4;

    logic [7:0]        window [16];
    logic signed [7:0] sum_i;
    logic signed [7:0] sum_q;

    // sample window, oldest in entry 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 16; j++) begin
                window[j] <= '0;
            end
        end else begin
            for (int j = 0; j < 15; j++) begin
                window[j] <= window[j + 1];
            end
            window[15] <= sample;
        end
    end

    // The sum stays within -122..118 for four-bit samples, so eight bits hold it.
    always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int j = 0; j < 16; j++) begin
            if (CODE[15 - j]) begin
                sum_i = sum_i - 8'(signed'(window[j][3:0]));
                sum_q = sum_q - 8'(signed'(window[j][7:4]));
            end else begin
                sum_i = sum_i + 8'(signed'(window[j][3:0]));
                sum_q = sum_q + 8'(signed'(window[j][7:4]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= '0;
            y_q <= '0;
        end else begin
            y_i <= sum_i;
            y_q <= sum_q;
        end
    end

endmodule
