// Eight residual banks behind the slot rotation, with their strip and spine registers.
// In cycle t slot j owns bank (j + 2t) mod 8, and a request is granted in the cycle in which
// its word lies in the bank its slot owns. The ADC pair write takes any bank pair that the
// detector and the canceller leave free and always wins against a lane. Read data comes back
// through the capture register at the bank and the requester's spine register, valid in cycle
// t + 4, and every bank and every spine register has its own clock gate.
module bank_array #(
    parameter int LANES = 4
) (
    input  logic                clk_core,
    input  logic                gclk_detector,
    input  logic [LANES-1:0]    gclk_lane,
    input  logic                gclk_canceller,
    input  logic                rst_core_n,
    input  logic                scan_en,

    input  logic                adc_wr_valid,
    input  logic [11:0]         adc_wr_addr,
    input  logic [63:0]         adc_wr_data0,
    input  logic [63:0]         adc_wr_data1,
    output logic                adc_wr_done,

    input  logic                det_rd_valid,
    input  logic [11:0]         det_rd_addr,
    output logic                det_rd_grant,
    output logic [63:0]         det_rd_data,
    output logic                det_rd_data_valid,

    input  logic [LANES-1:0]    lane_rd_valid,
    input  logic [LANES*12-1:0] lane_rd_addr,
    input  logic [LANES*3-1:0]  lane_slot,
    output logic [LANES-1:0]    lane_rd_grant,
    output logic [LANES*64-1:0] lane_rd_data,
    output logic [LANES-1:0]    lane_rd_data_valid,

    input  logic                can_rd_valid,
    input  logic [11:0]         can_rd_addr,
    output logic                can_rd_grant,
    output logic [127:0]        can_rd_data,
    output logic                can_rd_data_valid,
    input  logic                can_wr_valid,
    input  logic [11:0]         can_wr_addr,
    input  logic [127:0]        can_wr_data,

    input  logic [7:0]          bist_en,
    input  logic                bist_men,
    input  logic                bist_wen,
    input  logic                bist_ren,
    input  logic [8:0]          bist_addr,
    input  logic [63:0]         bist_din,
    input  logic                bist_compare,
    input  logic [63:0]         bist_expect,
    output logic [7:0]          bist_mismatch
);

    // rotation
    logic [1:0] rotation;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rotation <= 2'd0;
        end else begin
            rotation <= rotation + 2'd1;
        end
    end

    // Slots 0 and 1 own the bank pair numbered by the rotation counter, and slots 6 and 7 the
    // pair before it. Read data granted three cycles ago sits in the pair after it.
    logic [1:0] read_pair;
    logic [1:0] write_pair;
    logic [1:0] return_pair;

    assign read_pair = rotation;
    assign write_pair = rotation - 2'd1;
    assign return_pair = rotation + 2'd1;

    // detector and canceller grants
    logic can_write;

    assign det_rd_grant = det_rd_valid && det_rd_addr[2:1] == read_pair;
    assign can_rd_grant = can_rd_valid && can_rd_addr[2:1] == read_pair;
    assign can_write = can_wr_valid && can_wr_addr[2:1] == write_pair;

    // ADC pair write
    logic [1:0] adc_pair;
    logic       adc_blocked;

    assign adc_pair = adc_wr_addr[2:1];
    assign adc_blocked = (adc_pair == read_pair && (det_rd_grant || can_rd_grant))
                      || (adc_pair == write_pair && can_write);
    assign adc_wr_done = adc_wr_valid && !adc_blocked;

    // lane grants
    logic [LANES-1:0][11:0] lane_addr;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_grant
        logic [2:0] slot;
        logic       aligned;

        assign lane_addr[l] = lane_rd_addr[12*l +: 12];
        assign slot = lane_slot[3*l +: 3];
        assign aligned = lane_addr[l][0] == slot[0] && lane_addr[l][2:1] == slot[2:1] + rotation;
        assign lane_rd_grant[l] = lane_rd_valid[l] && aligned
                               && !(adc_wr_done && lane_addr[l][2:1] == adc_pair);
    end

    // banks
    logic [63:0] captured [8];
    logic [7:0]  can_read_banks;
    logic [7:0]  can_write_banks;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        localparam logic [2:0] BANK = 3'(b);

        logic             sel_det;
        logic             sel_can_read;
        logic             sel_can_write;
        logic             sel_adc;
        logic [LANES-1:0] sel_lane;
        logic             access;
        logic             write;
        logic [8:0]       row;
        logic [63:0]      din;

        assign sel_det = det_rd_grant && det_rd_addr[2:0] == BANK;
        assign sel_can_read = can_rd_grant && read_pair == BANK[2:1];
        assign sel_can_write = can_write && write_pair == BANK[2:1];
        assign sel_adc = adc_wr_done && adc_pair == BANK[2:1];

        for (genvar l = 0; l < LANES; l++) begin : g_sel_lane
            assign sel_lane[l] = lane_rd_grant[l] && lane_addr[l][2:0] == BANK;
        end

        assign access = sel_det || sel_can_read || sel_can_write || sel_adc || |sel_lane;
        assign write = sel_can_write || sel_adc;
        assign can_read_banks[b] = sel_can_read;
        assign can_write_banks[b] = sel_can_write;

        // row select
        always_comb begin
            row = {9{sel_det}} & det_rd_addr[11:3];
            row = row | ({9{sel_can_read}} & can_rd_addr[11:3]);
            row = row | ({9{sel_can_write}} & can_wr_addr[11:3]);
            row = row | ({9{sel_adc}} & adc_wr_addr[11:3]);
            for (int l = 0; l < LANES; l++) begin
                row = row | ({9{sel_lane[l]}} & lane_addr[l][11:3]);
            end
        end

        if (b % 2 == 0) begin : g_even
            assign din = sel_adc ? adc_wr_data0 : can_wr_data[63:0];
        end else begin : g_odd
            assign din = sel_adc ? adc_wr_data1 : can_wr_data[127:64];
        end

        // The gate stays open for the grant cycle, the SRAM cycle and, after a read, the
        // capture cycle. The control flops below are reloaded at each of those edges, so
        // each of them has cleared before the gate closes.
        logic        gclk;
        logic        access_q;
        logic        write_q;
        logic        capture_pending;
        logic [8:0]  row_q;
        logic [63:0] din_q;
        logic [63:0] dout;
        logic [63:0] captured_q;

        clock_gate u_cg (
            .clk         (clk_core),
            .enable      (access || access_q || capture_pending || bist_en[b]),
            .test_enable (scan_en),
            .gclk        (gclk)
        );

        always_ff @(posedge gclk or negedge rst_core_n) begin
            if (!rst_core_n) begin
                access_q <= 1'b0;
                write_q <= 1'b0;
                capture_pending <= 1'b0;
            end else begin
                access_q <= access;
                write_q <= write;
                capture_pending <= access_q && !write_q;
            end
        end

        // SRAM DOUT holds between reads, so the capture register needs no load enable
        always_ff @(posedge gclk) begin
            row_q <= row;
            din_q <= din;
            captured_q <= dout;
        end

        assign captured[b] = captured_q;

        sram_512x64 u_bank (
            .clk       (gclk),
            .men       (access_q),
            .wen       (write_q),
            .ren       (!write_q),
            .addr      (row_q),
            .din       (din_q),
            .dout      (dout),
            .bist_en   (bist_en[b]),
            .bist_men  (bist_men),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din)
        );

        bist_collar #(
            .W (64)
        ) u_collar (
            .clk      (gclk),
            .rst_n    (rst_core_n),
            .compare  (bist_compare && bist_en[b]),
            .expected (bist_expect),
            .dout     (captured_q),
            .mismatch (bist_mismatch[b])
        );

        // one requester per bank and cycle
        logic [LANES+3:0] users;

        assign users = {sel_lane, sel_adc, sel_can_write, sel_can_read, sel_det};

        assert property (@(posedge clk_core)
            (users & (users - 1'b1)) == '0);
    end

    // Words 4094 and 4095 hold samples -4 to -1 in step 0, which no write has reached since the
    // core reset. The detector reads them at the start of each pass, so we return zeros for them
    // until the ADC writer has stored that pair, and stale or power-up contents never reach it.
    logic ring_full;
    logic det_unwritten;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ring_full <= 1'b0;
        end else if (adc_wr_done && adc_wr_addr[11:1] == 11'h7FF) begin
            ring_full <= 1'b1;
        end
    end

    assign det_unwritten = !ring_full && det_rd_addr[11:1] == 11'h7FF;

    // The spine pipes run on their requester's unit clock, which is open from a request
    // until its data has arrived, so they stop with the unit.

    // detector spine
    logic [2:0] det_pipe;
    logic [2:0] det_parity;
    logic [2:0] det_blank;
    logic       det_gclk;

    always_ff @(posedge gclk_detector or negedge rst_core_n) begin
        if (!rst_core_n) begin
            det_pipe <= 3'd0;
            det_rd_data_valid <= 1'b0;
        end else begin
            det_pipe <= {det_pipe[1:0], det_rd_grant};
            det_rd_data_valid <= det_pipe[2];
        end
    end

    always_ff @(posedge gclk_detector) begin
        det_parity <= {det_parity[1:0], det_rd_addr[0]};
        det_blank <= {det_blank[1:0], det_unwritten};
    end

    clock_gate u_cg_spine_det (
        .clk         (clk_core),
        .enable      (det_pipe[2]),
        .test_enable (scan_en),
        .gclk        (det_gclk)
    );

    // The spine selects follow the rotation only in cycles that load the spine, so the
    // wide muxes in front of a gated spine register do not switch with the counter.
    logic [2:0] det_source;

    assign det_source = det_pipe[2] ? {return_pair, det_parity[2]} : 3'd0;

    always_ff @(posedge det_gclk) begin
        det_rd_data <= det_blank[2] ? 64'd0 : captured[det_source];
    end

    // Lane spines. The spine select uses the lane's slot, so the slot must stay fixed while
    // the lane has reads in flight.
    for (genvar l = 0; l < LANES; l++) begin : g_lane_spine
        logic [2:0]  slot;
        logic [2:0]  source;
        logic [2:0]  pipe;
        logic        valid_q;
        logic        gclk;
        logic [63:0] spine_q;

        assign slot = lane_slot[3*l +: 3];

        always_ff @(posedge gclk_lane[l] or negedge rst_core_n) begin
            if (!rst_core_n) begin
                pipe <= 3'd0;
                valid_q <= 1'b0;
            end else begin
                pipe <= {pipe[1:0], lane_rd_grant[l]};
                valid_q <= pipe[2];
            end
        end

        clock_gate u_cg_spine (
            .clk         (clk_core),
            .enable      (pipe[2]),
            .test_enable (scan_en),
            .gclk        (gclk)
        );

        assign source = pipe[2] ? {slot[2:1] + return_pair, slot[0]} : {2'd0, slot[0]};

        always_ff @(posedge gclk) begin
            spine_q <= captured[source];
        end

        assign lane_rd_data[64*l +: 64] = spine_q;
        assign lane_rd_data_valid[l] = valid_q;
    end

    // canceller spine
    logic [2:0] can_pipe;
    logic       can_gclk;

    always_ff @(posedge gclk_canceller or negedge rst_core_n) begin
        if (!rst_core_n) begin
            can_pipe <= 3'd0;
            can_rd_data_valid <= 1'b0;
        end else begin
            can_pipe <= {can_pipe[1:0], can_rd_grant};
            can_rd_data_valid <= can_pipe[2];
        end
    end

    clock_gate u_cg_spine_can (
        .clk         (clk_core),
        .enable      (can_pipe[2]),
        .test_enable (scan_en),
        .gclk        (can_gclk)
    );

    logic [1:0] can_pair;

    assign can_pair = can_pipe[2] ? return_pair : 2'd0;

    always_ff @(posedge can_gclk) begin
        can_rd_data <= {captured[{can_pair, 1'b1}], captured[{can_pair, 1'b0}]};
    end

    // canceller write-back and pair addresses
    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        can_wr_valid == $past(can_rd_grant, 5));

    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        !can_wr_valid || can_wr_addr == $past(can_rd_addr, 5) && can_write_banks == $past(can_read_banks, 5));

    assert property (@(posedge clk_core)
        !can_rd_valid || !can_rd_addr[0]);

    assert property (@(posedge clk_core)
        !can_wr_valid || !can_wr_addr[0]);

    assert property (@(posedge clk_core)
        !adc_wr_valid || !adc_wr_addr[0]);

endmodule
