// Per-phase history of matched filter outputs, one clock-gated row per phase
module detector_history (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         write,
    input  logic [15:0]  row_select,
    input  logic [15:0]  value,
    output logic [239:0] taps
);

    logic [239:0] row_data [16];

    // Row r holds the last fifteen outputs of phase r, oldest first, and is
    // clocked only in the cycle that shifts in the next one.
    for (genvar r = 0; r < 16; r++) begin : g_row
        logic         row_clock;
        logic [239:0] entries;

        clock_gate u_cg_row (
            .clk         (clk),
            .enable      (write && row_select[r]),
            .test_enable (test_enable),
            .gclk        (row_clock)
        );

        always_ff @(posedge row_clock or negedge rst_n) begin
            if (!rst_n) begin
                entries <= '0;
            end else begin
                entries <= {value, entries[239:16]};
            end
        end

        assign row_data[r] = entries;
    end

    // one-hot read of the row being written
    always_comb begin
        taps = '0;
        for (int r = 0; r < 16; r++) begin
            taps = taps | (row_data[r] & {240{row_select[r]}});
        end
    end

endmodule
