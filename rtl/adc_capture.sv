// ADC sample capture and packing into residual word pairs
//
// The ADC domain registers the pads at every edge and flips req_toggle with
// each new pair, so a pair stays still for a whole ADC period. The core sees
// the flip through a synchronizer, captures the pair, holds it four cycles and
// drops it if the ADC domain turns out to be in reset. Four accepted samples
// fill words 2q and 2q+1, which are then written to the banks.
module adc_capture (
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [9:0]  adc_i,
    input  logic [9:0]  adc_q,

    input  logic        clk_core,
    input  logic        gclk_adc_pack,
    input  logic        rst_core_n,
    input  logic        adc_in_reset_core,
    input  logic        core_ready,

    output logic        adc_wr_valid,
    output logic [11:0] adc_wr_addr,
    output logic [63:0] adc_wr_data0,
    output logic [63:0] adc_wr_data1,
    input  logic        adc_wr_done,
    output logic [31:0] sample_count,
    output logic        en_adc_pack
);

    // ADC pad registers
    logic [9:0] pad_i_q;
    logic [9:0] pad_q_q;
    logic       req_toggle;

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            pad_i_q    <= 10'd0;
            pad_q_q    <= 10'd0;
            req_toggle <= 1'b0;
        end else begin
            pad_i_q    <= adc_i;
            pad_q_q    <= adc_q;
            req_toggle <= ~req_toggle;
        end
    end

    // Toggle synchronizer and edge detect
    logic toggle_sync;
    logic toggle_ref;

    sync_cell u_sync_toggle (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (req_toggle),
        .q     (toggle_sync)
    );

    // The reference follows the synchronizer in every cycle, so a flip seen
    // while the core is settling or the ADC is in reset is simply passed over.
    logic       sample_edge;
    logic [2:0] hold_count;
    logic       accept;
    logic [1:0] pack_position;

    assign sample_edge = core_ready & ~adc_in_reset_core & (toggle_sync ^ toggle_ref);
    assign accept      = (hold_count == 3'd4) & ~adc_in_reset_core;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            toggle_ref   <= 1'b0;
            hold_count   <= 3'd0;
            adc_wr_valid <= 1'b0;
        end else begin
            toggle_ref <= toggle_sync;

            if (adc_in_reset_core) begin
                hold_count <= 3'd0;
            end else if (sample_edge) begin
                hold_count <= 3'd1;
            end else if (hold_count == 3'd4) begin
                hold_count <= 3'd0;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count + 3'd1;
            end

            if (accept && pack_position == 2'd3) begin
                adc_wr_valid <= 1'b1;
            end else if (adc_wr_done) begin
                adc_wr_valid <= 1'b0;
            end
        end
    end

    assign en_adc_pack = sample_edge | accept | adc_wr_valid;

    // Capture and packing
    logic [9:0]  capture_i;
    logic [9:0]  capture_q;
    logic [19:0] slot_0;
    logic [19:0] slot_1;
    logic [19:0] slot_2;
    logic [19:0] slot_3;
    logic [29:0] stored_quads;

    always_ff @(posedge gclk_adc_pack or negedge rst_core_n) begin
        if (!rst_core_n) begin
            capture_i     <= 10'd0;
            capture_q     <= 10'd0;
            slot_0        <= 20'd0;
            slot_1        <= 20'd0;
            slot_2        <= 20'd0;
            slot_3        <= 20'd0;
            pack_position <= 2'd0;
            stored_quads  <= 30'd0;
        end else begin
            if (sample_edge) begin
                capture_i <= pad_i_q;
                capture_q <= pad_q_q;
            end

            if (accept) begin
                case (pack_position)
                    2'd0:    slot_0 <= {capture_q, capture_i};
                    2'd1:    slot_1 <= {capture_q, capture_i};
                    2'd2:    slot_2 <= {capture_q, capture_i};
                    default: slot_3 <= {capture_q, capture_i};
                endcase
                pack_position <= pack_position + 2'd1;
            end

            if (adc_wr_valid && adc_wr_done) begin
                stored_quads <= stored_quads + 30'd1;
            end
        end
    end

    // Word pair 2q, 2q+1 (16-bit parts are the ADC code times 16)
    assign adc_wr_data0 = {slot_2[19], slot_2[19], slot_2[19:10], 4'd0,
                           slot_2[9],  slot_2[9],  slot_2[9:0],   4'd0,
                           slot_0[19], slot_0[19], slot_0[19:10], 4'd0,
                           slot_0[9],  slot_0[9],  slot_0[9:0],   4'd0};

    assign adc_wr_data1 = {slot_3[19], slot_3[19], slot_3[19:10], 4'd0,
                           slot_3[9],  slot_3[9],  slot_3[9:0],   4'd0,
                           slot_1[19], slot_1[19], slot_1[19:10], 4'd0,
                           slot_1[9],  slot_1[9],  slot_1[9:0],   4'd0};

    assign adc_wr_addr  = {stored_quads[10:0], 1'b0};
    assign sample_count = {stored_quads, 2'b00};

endmodule
