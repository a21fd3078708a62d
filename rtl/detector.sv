// Preamble detector. A round is two passes over the step, even offsets and
// then odd ones, each streaming the bank words of its parity into a small
// queue of four-bit samples. One sample per advance goes through the chip
// matched filter, the per-phase history and the preamble correlation to the
// power and the local-maximum test. The datapath clock runs only on an
// advance, so an empty queue or a full candidate output simply stops it.
module detector (
    input  logic        gclk_detector,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        start,
    // Step bases are multiples of 4096, so the two low bits are never used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0] step_base,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        busy,
    output logic        done,
    input  logic [3:0]  det_shift,
    input  logic [23:0] det_threshold,
    output logic        det_rd_valid,
    output logic [11:0] det_rd_addr,
    input  logic        det_rd_grant,
    input  logic [63:0] det_rd_data,
    input  logic        det_rd_data_valid,
    output logic        cand_valid,
    output logic [12:0] cand_offset,
    output logic [23:0] cand_power,
    input  logic        cand_ready,
    output logic        en_detector
);

    // A pass reads 1,153 words from the pair before S_k, so that it covers the
    // offsets S_k - 4 + parity .. S_k + 4096 + parity with all their samples.
    localparam logic [10:0] PASS_WORDS    = 11'd1153;
    localparam logic [11:0] LAST_SAMPLE   = 12'd2305;
    localparam logic [11:0] LAST_POSITION = 12'd2310;
    localparam logic [2:0]  QUEUE_DEPTH   = 3'd6;

    // The power in the middle register belongs to offset 2 * position - 526 +
    // parity of the step, from the latencies of the filter, history and power.
    localparam logic [12:0] OFFSET_LAG    = 13'd526;
    localparam logic [12:0] FIRST_OFFSET  = 13'd525;

    typedef enum logic [1:0] {
        IDLE,
        PASS,
        FINAL,
        DONE
    } state_t;

    state_t      state_q;
    logic        parity_q;
    logic [10:0] base_word_q;
    logic [3:0]  shift_q;
    logic [23:0] threshold_q;
    logic        pass_init;
    logic        pass_end;
    logic        advance;

    logic        request_q;
    logic [11:0] address_q;
    logic [10:0] words_left_q;
    logic [10:0] words_left_next;
    logic [2:0]  outstanding_q;
    logic [2:0]  outstanding_next;
    logic        granted;

    logic [15:0] queue [6];
    logic [2:0]  write_index_q;
    logic [2:0]  read_index_q;
    logic [2:0]  fill_q;
    logic [15:0] quantized;
    logic [15:0] head;
    logic        half_q;
    logic        feeding_q;
    logic        pop;
    logic [7:0]  sample;
    logic [11:0] position_q;
    logic [15:0] row_select_q;

    logic        pipeline_clock;
    logic [7:0]  y_i;
    logic [7:0]  y_q;
    logic [239:0] taps;
    logic [23:0] power;
    logic [23:0] power_mid_q;
    logic [23:0] power_prev_q;
    logic [12:0] offset_code;
    logic        hit;

    logic        cand_valid_q;
    logic [12:0] cand_offset_q;
    logic [23:0] cand_power_q;
    logic        spare_valid_q;
    logic [12:0] spare_offset_q;
    logic [23:0] spare_power_q;
    logic        taken;
    logic        found;
    logic        spare_load;
    logic [12:0] found_offset;

    // pass sequence
    assign pass_end = (state_q == PASS) && advance && (position_q == LAST_POSITION);
    assign pass_init = ((state_q == IDLE) && start) || (pass_end && !parity_q);

    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state_q <= IDLE;
            parity_q <= 1'b0;
            base_word_q <= '0;
            shift_q <= '0;
            threshold_q <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= PASS;
                        parity_q <= 1'b0;
                        base_word_q <= step_base[12:2] - 11'd1;
                    end
                end
                PASS: begin
                    if (pass_end) begin
                        if (parity_q) begin
                            state_q <= FINAL;
                        end else begin
                            parity_q <= 1'b1;
                        end
                    end
                end
                FINAL: begin
                    // The sorter is idle again once cand_ready returns after the
                    // last candidate, so the list is complete when done is seen.
                    if (!cand_valid_q && !spare_valid_q && cand_ready) begin
                        state_q <= DONE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
            if (pass_init) begin
                shift_q <= det_shift;
                threshold_q <= det_threshold;
            end
        end
    end

    assign busy = (state_q != IDLE);
    assign done = (state_q == DONE);
    assign en_detector = start || busy;

    // word requests, limited by the free queue entries
    assign granted = request_q && det_rd_grant;
    assign words_left_next = words_left_q - 11'(granted);
    assign outstanding_next = outstanding_q + 3'(granted) - 3'(pop);

    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_q <= 1'b0;
            address_q <= '0;
            words_left_q <= '0;
            outstanding_q <= '0;
        end else begin
            outstanding_q <= outstanding_next;
            if (pass_init) begin
                request_q <= 1'b1;
                words_left_q <= PASS_WORDS;
                if (state_q == IDLE) begin
                    address_q <= {step_base[12:2] - 11'd1, 1'b0};
                end else begin
                    address_q <= {base_word_q, 1'b1};
                end
            end else begin
                request_q <= (words_left_next != 11'd0) && (outstanding_next < QUEUE_DEPTH);
                words_left_q <= words_left_next;
                if (granted) begin
                    address_q[11:1] <= address_q[11:1] + 11'd1;
                end
            end
        end
    end

    assign det_rd_valid = request_q;
    assign det_rd_addr = address_q;

    // quantizers, {Q, I} of the second and the first sample
    detector_quantizer u_quant_i0 (
        .value (det_rd_data[15:0]),
        .shift (shift_q),
        .level (quantized[3:0])
    );

    detector_quantizer u_quant_q0 (
        .value (det_rd_data[31:16]),
        .shift (shift_q),
        .level (quantized[7:4])
    );

    detector_quantizer u_quant_i1 (
        .value (det_rd_data[47:32]),
        .shift (shift_q),
        .level (quantized[11:8])
    );

    detector_quantizer u_quant_q1 (
        .value (det_rd_data[63:48]),
        .shift (shift_q),
        .level (quantized[15:12])
    );

    // word queue
    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int k = 0; k < 6; k++) begin
                queue[k] <= '0;
            end
            write_index_q <= '0;
            read_index_q <= '0;
            fill_q <= '0;
        end else begin
            if (det_rd_data_valid) begin
                queue[write_index_q] <= quantized;
                write_index_q <= (write_index_q == QUEUE_DEPTH - 3'd1) ? 3'd0 : write_index_q + 3'd1;
            end
            if (pop) begin
                read_index_q <= (read_index_q == QUEUE_DEPTH - 3'd1) ? 3'd0 : read_index_q + 3'd1;
            end
            fill_q <= fill_q + 3'(det_rd_data_valid) - 3'(pop);
        end
    end

    assign head = queue[read_index_q];
    assign sample = half_q ? head[15:8] : head[7:0];

    // advance: a sample is ready (or the pass is flushing), and a new candidate
    // finds room in the two output registers
    assign advance = (state_q == PASS) && (!feeding_q || (fill_q != 3'd0)) && !(hit && spare_valid_q && !taken);
    assign pop = advance && feeding_q && half_q;

    // The history row written at each advance follows the position modulo
    // sixteen, kept one-hot to spare a decode in front of the row gates.
    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            half_q <= 1'b0;
            feeding_q <= 1'b0;
            position_q <= '0;
            row_select_q <= 16'd1;
        end else if (pass_init) begin
            half_q <= 1'b0;
            feeding_q <= 1'b1;
            position_q <= '0;
            row_select_q <= 16'd1;
        end else if (advance) begin
            half_q <= half_q ^ feeding_q;
            if (position_q == LAST_SAMPLE) begin
                feeding_q <= 1'b0;
            end
            position_q <= position_q + 12'd1;
            row_select_q <= {row_select_q[14:0], row_select_q[15]};
        end
    end

    // datapath
    clock_gate u_cg_pipeline (
        .clk         (gclk_detector),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (pipeline_clock)
    );

    detector_matched_filter u_matched_filter (
        .clk    (pipeline_clock),
        .rst_n  (rst_core_n),
        .sample (sample),
        .y_i    (y_i),
        .y_q    (y_q)
    );

    detector_history u_history (
        .clk         (gclk_detector),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .write       (advance),
        .row_select  (row_select_q),
        .value       ({y_q, y_i}),
        .taps        (taps)
    );

    detector_power u_power (
        .clk    (pipeline_clock),
        .rst_n  (rst_core_n),
        .taps   (taps),
        .newest ({y_q, y_i}),
        .power  (power)
    );

    always_ff @(posedge pipeline_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            power_mid_q <= '0;
            power_prev_q <= '0;
        end else begin
            power_mid_q <= power;
            power_prev_q <= power_mid_q;
        end
    end

    // local maximum among the same-pass neighbours
    assign offset_code = {position_q, parity_q};
    assign hit = (power_mid_q >= threshold_q) && (power_mid_q > power_prev_q) && (power_mid_q >= power) && (offset_code >= FIRST_OFFSET);

    // two-entry candidate queue: the output register and a spare behind it
    assign taken = cand_valid_q && cand_ready;
    assign found = advance && hit;
    assign found_offset = offset_code - OFFSET_LAG;
    assign spare_load = spare_valid_q ? taken : (cand_valid_q && !taken);

    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cand_valid_q <= 1'b0;
            cand_offset_q <= '0;
            cand_power_q <= '0;
            spare_valid_q <= 1'b0;
            spare_offset_q <= '0;
            spare_power_q <= '0;
        end else begin
            if (!cand_valid_q || taken) begin
                if (spare_valid_q) begin
                    cand_valid_q <= 1'b1;
                    cand_offset_q <= spare_offset_q;
                    cand_power_q <= spare_power_q;
                end else begin
                    cand_valid_q <= found;
                    if (found) begin
                        cand_offset_q <= found_offset;
                        cand_power_q <= power_mid_q;
                    end
                end
            end
            if (spare_load) begin
                spare_valid_q <= found;
                if (found) begin
                    spare_offset_q <= found_offset;
                    spare_power_q <= power_mid_q;
                end
            end
        end
    end

    assign cand_valid = cand_valid_q;
    assign cand_offset = cand_offset_q;
    assign cand_power = cand_power_q;

endmodule
