// Regenerates the CRC-passing lanes of a group and subtracts them from the residual in one sweep.
// One word pair (four samples) is requested a cycle on slots 0 and 1. While the pair is in the
// bank pipeline we find each lane's chips and signs for its four samples and sum the regenerated
// values, so the cycle in which the data returns only subtracts and saturates. The pair is written
// back on slots 6 and 7 five cycles after its grant, and done follows the last write.
module canceller #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                start,
    input  logic [11:0]         span_first_word,
    input  logic [11:0]         span_pairs,
    input  logic [LANES-1:0]    lane_active,
    input  logic [LANES*13-1:0] lane_start,
    input  logic [LANES*16-1:0] lane_h_i,
    input  logic [LANES*16-1:0] lane_h_q,
    input  logic [LANES*80-1:0] lane_signs,

    output logic                can_rd_valid,
    output logic [11:0]         can_rd_addr,
    input  logic                can_rd_grant,
    input  logic [127:0]        can_rd_data,
    input  logic                can_rd_data_valid,
    output logic                can_wr_valid,
    output logic [11:0]         can_wr_addr,
    output logic [127:0]        can_wr_data,

    output logic                done
);

    localparam logic [15:0] CODE = 16'h0EA4;
    localparam int SUM_WIDTH = 17 + $clog2(LANES);

    // chip j of the code is -1 when CODE bit 15 - j is set
    function automatic logic chip_negative(input logic [3:0] chip);
        return CODE[4'd15 - chip];
    endfunction

    // sweep
    logic        busy;
    logic [11:0] pairs_left;
    logic [2:0]  stage_valid;
    logic        finished;

    assign finished = busy && !start && !can_rd_valid && stage_valid == 3'd0 && !can_rd_data_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            can_rd_valid <= 1'b0;
            stage_valid <= 3'd0;
            can_wr_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                can_rd_valid <= span_pairs != 12'd0;
            end else if (can_rd_grant && pairs_left == 12'd1) begin
                can_rd_valid <= 1'b0;
            end else if (finished) begin
                busy <= 1'b0;
            end
            stage_valid <= {stage_valid[1:0], can_rd_grant};
            can_wr_valid <= can_rd_data_valid;
            done <= finished;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pairs_left <= span_pairs;
            can_rd_addr <= span_first_word;
        end else if (can_rd_grant) begin
            pairs_left <= pairs_left - 12'd1;
            can_rd_addr <= can_rd_addr + 12'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            can_wr_addr <= span_first_word;
        end else if (can_wr_valid) begin
            can_wr_addr <= can_wr_addr + 12'd2;
        end
    end

    // pair index follows the read through the bank's address and SRAM cycles
    logic [10:0] pair_1;
    logic [10:0] pair_2;

    always_ff @(posedge clk) begin
        pair_1 <= can_rd_addr[11:1];
        pair_2 <= pair_1;
    end

    // Chips and signs. With the lane start S = 4A + r and the pair at samples 4Q .. 4Q+3,
    // D = Q - A (mod 2048) puts the pair's samples on chips 2D-2 .. 2D+1 of the burst. Chips
    // 2D and 2D+1 (late) lie in the burst when D < 640, chips 2D-2 and 2D-1 (early) when
    // 1 <= D <= 640, and r decides which of the four chips each sample takes. The early chips
    // fall into the previous symbol when D is a multiple of 8.
    logic [LANES-1:0][3:0] sample_on;
    logic [LANES-1:0][3:0] sample_negative;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [12:0]  first;
        logic [10:0]  late;
        logic [6:0]   symbol;
        logic [2:0]   chip_pair;
        logic [2:0]   early_chip_pair;
        logic         late_on;
        logic         early_on;
        logic [127:0] signs;
        logic [127:0] signs_before;
        logic         late_sign;
        logic         early_sign;
        logic [1:0]   late_negative;
        logic [1:0]   early_negative;
        logic [3:0]   on_next;
        logic [3:0]   negative_next;

        assign first = lane_start[13*l +: 13];
        assign late = pair_2 - first[12:2];
        assign symbol = late[9:3];
        assign chip_pair = late[2:0];
        assign early_chip_pair = chip_pair - 3'd1;
        assign late_on = lane_active[l] && late < 11'd640;
        assign early_on = lane_active[l] && (late < 11'd640 ? late != 11'd0 : late == 11'd640);

        assign signs = {48'd0, lane_signs[80*l +: 80]};
        assign signs_before = {47'd0, lane_signs[80*l +: 80], 1'b0};
        assign late_sign = signs[symbol];
        assign early_sign = chip_pair == 3'd0 ? signs_before[symbol] : late_sign;

        assign late_negative[0] = late_sign ^ chip_negative({chip_pair, 1'b0});
        assign late_negative[1] = late_sign ^ chip_negative({chip_pair, 1'b1});
        assign early_negative[0] = early_sign ^ chip_negative({early_chip_pair, 1'b0});
        assign early_negative[1] = early_sign ^ chip_negative({early_chip_pair, 1'b1});

        // samples 3..0
        always_comb begin
            case (first[1:0])
                2'd0: begin
                    on_next = {4{late_on}};
                    negative_next = {late_negative[1], late_negative[1], late_negative[0], late_negative[0]};
                end
                2'd1: begin
                    on_next = {late_on, late_on, late_on, early_on};
                    negative_next = {late_negative[1], late_negative[0], late_negative[0], early_negative[1]};
                end
                2'd2: begin
                    on_next = {late_on, late_on, early_on, early_on};
                    negative_next = {late_negative[0], late_negative[0], early_negative[1], early_negative[1]};
                end
                default: begin
                    on_next = {late_on, early_on, early_on, early_on};
                    negative_next = {late_negative[0], early_negative[1], early_negative[1], early_negative[0]};
                end
            endcase
        end

        always_ff @(posedge clk) begin
            sample_on[l] <= on_next;
            sample_negative[l] <= negative_next;
        end
    end

    // Regenerated sums, I and Q of samples 0..3. Lane 0 enters with its exact value. Every other
    // lane enters as h or ~h and brings the +1 of its negation in as a carry of the adder tree.
    localparam int PAIRS = (LANES + 1) / 2;

    logic signed [16:0]          h0_i;
    logic signed [16:0]          h0_q;
    logic signed [16:0]          h0_i_negative;
    logic signed [16:0]          h0_q_negative;
    logic signed [SUM_WIDTH-1:0] sum_i_next [4];
    logic signed [SUM_WIDTH-1:0] sum_q_next [4];
    logic signed [SUM_WIDTH-1:0] sum_i [4];
    logic signed [SUM_WIDTH-1:0] sum_q [4];

    assign h0_i = 17'(signed'(lane_h_i[15:0]));
    assign h0_q = 17'(signed'(lane_h_q[15:0]));
    assign h0_i_negative = -h0_i;
    assign h0_q_negative = -h0_q;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic signed [16:0]          term_i [LANES];
            logic signed [16:0]          term_q [LANES];
            logic [LANES-1:0]            carry;
            logic signed [SUM_WIDTH-1:0] pair_i;
            logic signed [SUM_WIDTH-1:0] pair_q;

            term_i[0] = !sample_on[0][k] ? 17'sd0 : sample_negative[0][k] ? h0_i_negative : h0_i;
            term_q[0] = !sample_on[0][k] ? 17'sd0 : sample_negative[0][k] ? h0_q_negative : h0_q;
            carry[0] = 1'b0;
            for (int l = 1; l < LANES; l++) begin
                logic [15:0] flip;
                logic [15:0] keep;
                flip = {16{sample_negative[l][k]}};
                keep = {16{sample_on[l][k]}};
                term_i[l] = 17'(signed'((lane_h_i[16*l +: 16] ^ flip) & keep));
                term_q[l] = 17'(signed'((lane_h_q[16*l +: 16] ^ flip) & keep));
                carry[l] = sample_on[l][k] && sample_negative[l][k];
            end

            sum_i_next[k] = '0;
            sum_q_next[k] = '0;
            for (int j = 0; j < PAIRS; j++) begin
                pair_i = SUM_WIDTH'(term_i[2*j]);
                pair_q = SUM_WIDTH'(term_q[2*j]);
                if (2*j + 1 < LANES) begin
                    pair_i = pair_i + SUM_WIDTH'(term_i[2*j+1]) + SUM_WIDTH'(carry[2*j+1]);
                    pair_q = pair_q + SUM_WIDTH'(term_q[2*j+1]) + SUM_WIDTH'(carry[2*j+1]);
                end
                if (j == 0) begin
                    sum_i_next[k] = pair_i;
                    sum_q_next[k] = pair_q;
                end else begin
                    sum_i_next[k] = sum_i_next[k] + pair_i + SUM_WIDTH'(carry[2*j]);
                    sum_q_next[k] = sum_q_next[k] + pair_q + SUM_WIDTH'(carry[2*j]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        sum_i <= sum_i_next;
        sum_q <= sum_q_next;
    end

    // subtract and saturate
    function automatic logic [15:0] saturate(input logic signed [SUM_WIDTH:0] value);
        if (value[SUM_WIDTH:15] == '0 || value[SUM_WIDTH:15] == '1) begin
            return value[15:0];
        end
        return value[SUM_WIDTH] ? 16'h8000 : 16'h7FFF;
    endfunction

    // sample k sits in word 2q (k even) or 2q+1 (k odd), first or second half
    logic [127:0] residual;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            residual[64*(k%2) + 32*(k/2) +: 16] = saturate(
                (SUM_WIDTH+1)'(signed'(can_rd_data[64*(k%2) + 32*(k/2) +: 16])) - (SUM_WIDTH+1)'(sum_i[k]));
            residual[64*(k%2) + 32*(k/2) + 16 +: 16] = saturate(
                (SUM_WIDTH+1)'(signed'(can_rd_data[64*(k%2) + 32*(k/2) + 16 +: 16])) - (SUM_WIDTH+1)'(sum_q[k]));
        end
    end

    always_ff @(posedge clk) begin
        can_wr_data <= residual;
    end

    // write-back timing
    assert property (@(posedge clk) disable iff (!rst_n)
        can_rd_data_valid == $past(stage_valid[2]));

    assert property (@(posedge clk) disable iff (!rst_n)
        can_wr_valid == $past(can_rd_grant, 5));

endmodule
