// Step, round and group sequencer
//
// The sequencer follows the stored sample count through each 4,096-sample
// step. It starts the round-1 detection once all preambles are stored, then
// runs groups of up to LANES sorter entries (despread, cancel, report) while
// the deadline test and the packet limit allow, and a second round when the
// first one cancelled a burst. A passing lane at an offset already reported in
// the step is cancelled again but not reported or counted. Its state machine
// runs on a gated clock that the registered position tests, unit completions
// and answers wake.
module sequencer #(
    parameter int LANES = 4
) (
    input  logic                clk_core,
    input  logic                clk,
    input  logic                rst_n,
    input  logic [31:0]         sample_count,
    input  logic                enable,
    input  logic                round2_enable,
    output logic                det_start,
    output logic [12:0]         det_step_base,
    input  logic                det_done,
    output logic                sort_clear,
    output logic                sort_finish,
    output logic                sort_pop,
    input  logic                sort_top_valid,
    input  logic [12:0]         sort_top_offset,
    input  logic [23:0]         sort_top_power,
    output logic [LANES-1:0]    lane_start,
    output logic [LANES*13-1:0] lane_start_sample,
    output logic [LANES*3-1:0]  lane_slot,
    input  logic [LANES-1:0]    lane_done,
    input  logic [LANES-1:0]    lane_crc_ok,
    input  logic [LANES*48-1:0] lane_payload,
    input  logic [LANES*16-1:0] lane_crc_field,
    output logic                can_start,
    output logic [11:0]         can_span_first_word,
    output logic [11:0]         can_span_pairs,
    output logic [LANES-1:0]    can_lane_active,
    input  logic                can_done,
    output logic                msg_valid,
    output logic [31:0]         msg_word,
    output logic                msg_last,
    input  logic                msg_ready,
    input  logic                msg_room,
    input  logic                ans_valid,
    input  logic [31:0]         ans_word0,
    input  logic [31:0]         ans_word1,
    output logic                ans_ready,
    output logic [31:0]         packets_ok,
    output logic [31:0]         crc_fail,
    output logic [31:0]         msg_dropped,
    output logic [31:0]         deadline_miss,
    output logic [15:0]         step_count,
    output logic                busy,
    output logic                in_round2,
    output logic                en_detector,
    output logic                en_sorter,
    output logic [LANES-1:0]    en_lane,
    output logic                en_canceller,
    output logic                en_sequencer,
    output logic                en_fifo_wr
);

    // Step timeline, in samples after the step base S_k
    localparam logic [13:0] DETECT_AT = 14'd4608;
    localparam logic [13:0] GROUPS_AT = 14'd6656;
    localparam logic [13:0] CUT_AT = 14'd8704;

    // Deadline test (S_k + 8192 - N) * 15 >= cycles, done as
    // N - S_k <= 8192 - ceil(cycles / 15), which is exactly the same
    localparam int GROUP_MAX_CYCLES = (LANES <= 4) ? 3100 : 3800;
    localparam int GROUP_TEST_CYCLES = GROUP_MAX_CYCLES + 240;
    localparam int ROUND_TEST_CYCLES = 4700 + GROUP_MAX_CYCLES + 240;
    localparam logic [13:0] GROUP_LAST = 14'(8192 - (GROUP_TEST_CYCLES + 14) / 15);
    localparam logic [13:0] ROUND_LAST = 14'(8192 - (ROUND_TEST_CYCLES + 14) / 15);
    localparam logic [4:0]  PACKET_LIMIT = 5'(4 * LANES);

    // A step can report up to 5 * LANES - 1 packets, but a group only starts
    // below the limit, so only the first 4 * LANES - 1 offsets are ever compared
    localparam int REPORTED_MAX = 4 * LANES - 1;

    typedef enum logic [3:0] {
        IDLE,
        DETECT_START,
        DETECT,
        FINISH,
        SETTLE,
        GROUP_WAIT,
        GROUP_CHECK,
        FILL,
        FILL_GAP,
        LANES_RUN,
        SPAN,
        CANCEL_START,
        CANCEL,
        REPORT,
        STEP_END,
        STEP_GAP
    } state_t;

    typedef enum logic [2:0] {
        WRITE_IDLE,
        WRITE_ANSWER0,
        WRITE_ANSWER1,
        WRITE_MESSAGE0,
        WRITE_MESSAGE1,
        WRITE_MESSAGE2,
        WRITE_MESSAGE3
    } write_t;

    state_t      state;
    write_t      write_state;
    logic [19:0] step_index;
    logic        round;
    logic        cancelled;
    logic        missed;
    logic [4:0]  step_packets;
    logic        settle_count;
    logic [2:0]  pointer;
    logic [1:0]  warm_count;

    // Position in the step, on the always-running clock
    // The tests are registered, so they lag a change of the step index by a
    // cycle. STEP_GAP keeps the state machine off them in that cycle.
    logic [19:0] steps_ahead;
    logic        far;
    logic [13:0] position;
    logic        detect_reached;
    logic        groups_reached;
    logic        cut;
    logic        group_fits;
    logic        round_fits;
    logic        wake;

    assign steps_ahead = sample_count[31:12] - step_index;
    assign far = |steps_ahead[19:2];
    assign position = {steps_ahead[1:0], sample_count[11:0]};

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            detect_reached <= 1'b0;
            groups_reached <= 1'b0;
            cut <= 1'b0;
            group_fits <= 1'b0;
            round_fits <= 1'b0;
        end else begin
            detect_reached <= far || position >= DETECT_AT;
            groups_reached <= far || position >= GROUPS_AT;
            cut <= far || position >= CUT_AT;
            group_fits <= !far && position <= GROUP_LAST;
            round_fits <= !far && position <= ROUND_LAST;
        end
    end

    assign wake = (state == IDLE && detect_reached) || (state == GROUP_WAIT && groups_reached);

    // Group entries
    // Entries are never at offset -1, so the sign bit of the offset is not
    // stored.
    logic offset_sign_unused;

    assign offset_sign_unused = sort_top_offset[12];

    logic [11:0]        entry_offset [LANES];
    logic [23:0]        entry_power [LANES];
    logic [2:0]         slot [LANES];
    logic [LANES-1:0]   used;
    logic [LANES-1:0]   waiting;
    logic [LANES-1:0]   running;
    logic [LANES-1:0]   passed;
    logic [7:0]         slot_busy;

    assign passed = used & lane_crc_ok;

    for (genvar l = 0; l < LANES; l++) begin : g_lane_ports
        assign lane_start_sample[l * 13 +: 13] = {step_index[0], entry_offset[l]};
        assign lane_slot[l * 3 +: 3] = slot[l];
    end

    // Slot allocation
    // Each parity has four slots. The lowest waiting lane of a parity takes
    // the lowest free slot of that parity, so the first four lanes of a
    // parity get slots in lane order and any further lane waits for one of
    // them to finish.
    logic [1:0]         allocate;
    logic [2:0]         allocate_lane [2];
    logic [1:0]         allocate_slot [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic lane_found;
            logic slot_found;
            lane_found = 1'b0;
            slot_found = 1'b0;
            allocate_lane[p] = '0;
            allocate_slot[p] = '0;
            for (int l = LANES - 1; l >= 0; l--) begin
                if (waiting[l] && entry_offset[l][0] == p[0]) begin
                    lane_found = 1'b1;
                    allocate_lane[p] = 3'(l);
                end
            end
            for (int s = 3; s >= 0; s--) begin
                if (!slot_busy[2 * s + p]) begin
                    slot_found = 1'b1;
                    allocate_slot[p] = 2'(s);
                end
            end
            allocate[p] = lane_found && slot_found && state == LANES_RUN;
        end
    end

    logic lanes_finished;

    assign lanes_finished = !(|waiting) && !(|running) && !(|lane_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
            running <= '0;
            lane_start <= '0;
            slot_busy <= '0;
            for (int l = 0; l < LANES; l++) begin
                slot[l] <= '0;
            end
        end else begin
            lane_start <= '0;
            for (int l = 0; l < LANES; l++) begin
                if (state == GROUP_CHECK) begin
                    waiting[l] <= 1'b0;
                end else if (state == FILL && sort_top_valid && pointer == 3'(l)) begin
                    waiting[l] <= 1'b1;
                end
                if (running[l] && lane_done[l]) begin
                    running[l] <= 1'b0;
                    slot_busy[slot[l]] <= 1'b0;
                end
                for (int p = 0; p < 2; p++) begin
                    if (allocate[p] && allocate_lane[p] == 3'(l)) begin
                        waiting[l] <= 1'b0;
                        running[l] <= 1'b1;
                        lane_start[l] <= 1'b1;
                        slot[l] <= {allocate_slot[p], p[0]};
                    end
                end
            end
            for (int p = 0; p < 2; p++) begin
                if (allocate[p]) begin
                    slot_busy[{allocate_slot[p], p[0]}] <= 1'b1;
                end
            end
        end
    end

    // Lane under the pointer
    logic        pointer_used;
    logic        pointer_passed;
    logic [11:0] pointer_offset;
    logic [23:0] pointer_power;
    logic [47:0] pointer_payload;
    logic [15:0] pointer_crc_field;

    always_comb begin
        pointer_used = 1'b0;
        pointer_passed = 1'b0;
        pointer_offset = '0;
        pointer_power = '0;
        pointer_payload = '0;
        pointer_crc_field = '0;
        for (int l = 0; l < LANES; l++) begin
            if (pointer == 3'(l)) begin
                pointer_used = used[l];
                pointer_passed = passed[l];
                pointer_offset = entry_offset[l];
                pointer_power = entry_power[l];
                pointer_payload = lane_payload[l * 48 +: 48];
                pointer_crc_field = lane_crc_field[l * 16 +: 16];
            end
        end
    end

    // Offsets reported in the step
    // A reported offset is shifted in at entry 0. While the lanes run, the
    // store rotates once around and its last entry is compared with every
    // lane's offset. Only the newest step_packets entries are valid, so the
    // store is empty at the start of a step. The offsets of one round's list
    // are distinct, so a group only needs comparing with earlier groups.
    logic [11:0]      reported_offset [REPORTED_MAX];
    logic [4:0]       scan_index;
    logic             scan_done;
    logic             scan_valid;
    logic             store_offset;
    logic [LANES-1:0] repeated;
    logic             pointer_repeated;
    logic             pointer_reports;

    assign scan_done = scan_index == 5'(REPORTED_MAX);
    assign scan_valid = scan_index >= 5'(REPORTED_MAX) - step_packets;

    always_comb begin
        pointer_repeated = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            if (pointer == 3'(l)) begin
                pointer_repeated = repeated[l];
            end
        end
    end

    assign pointer_reports = pointer_passed && !pointer_repeated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_index <= '0;
            repeated <= '0;
            for (int e = 0; e < REPORTED_MAX; e++) begin
                reported_offset[e] <= '0;
            end
        end else begin
            if (state == GROUP_CHECK) begin
                scan_index <= '0;
                repeated <= '0;
            end else if (state == LANES_RUN && !scan_done) begin
                scan_index <= scan_index + 5'd1;
                for (int l = 0; l < LANES; l++) begin
                    if (scan_valid && entry_offset[l] == reported_offset[REPORTED_MAX - 1]) begin
                        repeated[l] <= 1'b1;
                    end
                end
            end
            if (store_offset || (state == LANES_RUN && !scan_done)) begin
                reported_offset[0] <= store_offset ? pointer_offset : reported_offset[REPORTED_MAX - 1];
                for (int e = 1; e < REPORTED_MAX; e++) begin
                    reported_offset[e] <= reported_offset[e - 1];
                end
            end
        end
    end

    // Canceller span over the passing lanes
    logic [11:0] span_min;
    logic [11:0] span_max;
    logic        span_any;
    logic [10:0] span_last_pair;
    logic [1:0]  span_fraction_unused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_min <= '0;
            span_max <= '0;
            span_any <= 1'b0;
        end else if (state == LANES_RUN) begin
            span_any <= 1'b0;
        end else if (state == SPAN && pointer_passed) begin
            span_any <= 1'b1;
            if (!span_any || pointer_offset < span_min) begin
                span_min <= pointer_offset;
            end
            if (!span_any || pointer_offset > span_max) begin
                span_max <= pointer_offset;
            end
        end
    end

    assign {span_last_pair, span_fraction_unused} = {1'b0, span_max} + 13'd2559;
    assign can_span_first_word = {step_index[0], span_min[11:2], 1'b0};
    assign can_span_pairs = {1'b0, span_last_pair} - {2'b0, span_min[11:2]} + 12'd1;
    assign can_lane_active = passed;

    // Message writer
    // Answers go between messages. A message needs room for all four words
    // and is dropped without it, also while an answer waits for room.
    logic        message_request;
    logic        message_finish;
    logic        message_drop;

    assign message_request = state == REPORT && pointer_reports && warm_count == 2'd3;
    assign message_drop = write_state == WRITE_IDLE && message_request && !msg_room;
    assign message_finish = message_drop || (write_state == WRITE_MESSAGE3 && msg_ready);
    assign store_offset = state == REPORT && message_finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state <= WRITE_IDLE;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (ans_valid && msg_room) begin
                        write_state <= WRITE_ANSWER0;
                    end else if (message_request && msg_room && !ans_valid) begin
                        write_state <= WRITE_MESSAGE0;
                    end
                end
                WRITE_ANSWER0: begin
                    if (msg_ready) begin
                        write_state <= WRITE_ANSWER1;
                    end
                end
                WRITE_ANSWER1: begin
                    if (msg_ready) begin
                        write_state <= WRITE_IDLE;
                    end
                end
                WRITE_MESSAGE0: begin
                    if (msg_ready) begin
                        write_state <= WRITE_MESSAGE1;
                    end
                end
                WRITE_MESSAGE1: begin
                    if (msg_ready) begin
                        write_state <= WRITE_MESSAGE2;
                    end
                end
                WRITE_MESSAGE2: begin
                    if (msg_ready) begin
                        write_state <= WRITE_MESSAGE3;
                    end
                end
                WRITE_MESSAGE3: begin
                    if (msg_ready) begin
                        write_state <= WRITE_IDLE;
                    end
                end
                default: begin
                    write_state <= WRITE_IDLE;
                end
            endcase
        end
    end

    always_comb begin
        msg_valid = 1'b1;
        msg_last = 1'b0;
        case (write_state)
            WRITE_ANSWER0: begin
                msg_word = ans_word0;
            end
            WRITE_ANSWER1: begin
                msg_word = ans_word1;
                msg_last = 1'b1;
            end
            WRITE_MESSAGE1: begin
                msg_word = pointer_payload[47:16];
            end
            WRITE_MESSAGE2: begin
                msg_word = {pointer_payload[15:0], pointer_crc_field};
            end
            WRITE_MESSAGE3: begin
                msg_word = {8'h00, pointer_power};
                msg_last = 1'b1;
            end
            default: begin
                msg_valid = write_state == WRITE_MESSAGE0;
                msg_word = {4'h1, round, pointer, step_index[11:0], pointer_offset};
            end
        endcase
    end

    assign ans_ready = write_state == WRITE_ANSWER1 && msg_ready;

    // Main state machine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step_index <= '0;
            round <= 1'b0;
            cancelled <= 1'b0;
            missed <= 1'b0;
            step_packets <= '0;
            settle_count <= 1'b0;
            pointer <= '0;
            warm_count <= '0;
            used <= '0;
            for (int l = 0; l < LANES; l++) begin
                entry_offset[l] <= '0;
                entry_power[l] <= '0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (detect_reached) begin
                        if (enable) begin
                            round <= 1'b0;
                            cancelled <= 1'b0;
                            missed <= 1'b0;
                            step_packets <= '0;
                            state <= DETECT_START;
                        end else begin
                            state <= STEP_END;
                        end
                    end
                end
                DETECT_START: begin
                    state <= DETECT;
                end
                DETECT: begin
                    if (det_done) begin
                        if (cut) begin
                            missed <= 1'b1;
                            state <= STEP_END;
                        end else begin
                            state <= FINISH;
                        end
                    end
                end
                FINISH: begin
                    settle_count <= 1'b0;
                    state <= SETTLE;
                end
                SETTLE: begin
                    settle_count <= 1'b1;
                    if (settle_count) begin
                        state <= round ? GROUP_CHECK : GROUP_WAIT;
                    end
                end
                GROUP_WAIT: begin
                    if (groups_reached) begin
                        state <= GROUP_CHECK;
                    end
                end
                GROUP_CHECK: begin
                    pointer <= '0;
                    used <= '0;
                    if (cut) begin
                        missed <= 1'b1;
                        state <= STEP_END;
                    end else if (step_packets >= PACKET_LIMIT || !group_fits) begin
                        state <= STEP_END;
                    end else if (sort_top_valid) begin
                        state <= FILL;
                    end else if (!round && cancelled && round2_enable && round_fits) begin
                        round <= 1'b1;
                        state <= DETECT_START;
                    end else begin
                        state <= STEP_END;
                    end
                end
                FILL: begin
                    if (sort_top_valid && pointer < 3'(LANES)) begin
                        for (int l = 0; l < LANES; l++) begin
                            if (pointer == 3'(l)) begin
                                entry_offset[l] <= sort_top_offset[11:0];
                                entry_power[l] <= sort_top_power;
                                used[l] <= 1'b1;
                            end
                        end
                        pointer <= pointer + 3'd1;
                        state <= FILL_GAP;
                    end else begin
                        state <= LANES_RUN;
                    end
                end
                FILL_GAP: begin
                    state <= FILL;
                end
                LANES_RUN: begin
                    pointer <= '0;
                    if (lanes_finished && scan_done) begin
                        if (cut) begin
                            missed <= 1'b1;
                            state <= STEP_END;
                        end else begin
                            state <= SPAN;
                        end
                    end
                end
                SPAN: begin
                    if (pointer == 3'(LANES - 1)) begin
                        pointer <= '0;
                        warm_count <= '0;
                        state <= (span_any || pointer_passed) ? CANCEL_START : REPORT;
                    end else begin
                        pointer <= pointer + 3'd1;
                    end
                end
                CANCEL_START: begin
                    if (!round) begin
                        cancelled <= 1'b1;
                    end
                    state <= CANCEL;
                end
                CANCEL: begin
                    if (can_done) begin
                        state <= REPORT;
                    end
                end
                REPORT: begin
                    if (warm_count != 2'd3) begin
                        warm_count <= warm_count + 2'd1;
                    end
                    if (!pointer_used) begin
                        state <= GROUP_CHECK;
                    end else if (!pointer_reports || message_finish) begin
                        pointer <= pointer + 3'd1;
                        if (pointer_reports) begin
                            step_packets <= step_packets + 5'd1;
                        end
                    end
                end
                STEP_END: begin
                    step_index <= step_index + 20'd1;
                    state <= STEP_GAP;
                end
                STEP_GAP: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Status counters
    // The count strobes are registered first, to keep the 32-bit carry
    // chains apart from the writer and pointer logic.
    logic count_ok;
    logic count_fail;
    logic count_drop;
    logic count_miss;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_ok <= 1'b0;
            count_fail <= 1'b0;
            count_drop <= 1'b0;
            count_miss <= 1'b0;
            packets_ok <= '0;
            crc_fail <= '0;
            msg_dropped <= '0;
            deadline_miss <= '0;
        end else begin
            count_ok <= state == REPORT && message_finish;
            count_fail <= state == REPORT && pointer_used && !pointer_passed;
            count_drop <= message_drop;
            count_miss <= state == STEP_END && missed;
            packets_ok <= packets_ok + {31'd0, count_ok};
            crc_fail <= crc_fail + {31'd0, count_fail};
            msg_dropped <= msg_dropped + {31'd0, count_drop};
            deadline_miss <= deadline_miss + {31'd0, count_miss};
        end
    end

    // Step status
    // The step index counts finished steps, and busy marks a step that is
    // being worked on, from its detection to its end. A step that begins
    // while the receiver is disabled does no work and never shows busy.
    logic working;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            working <= 1'b0;
        end else if (state == IDLE && detect_reached) begin
            working <= enable;
        end else if (state == STEP_END) begin
            working <= 1'b0;
        end
    end

    assign step_count = step_index[15:0];
    assign busy = working;
    assign in_round2 = round & working;

    // Unit strobes and clock enables
    logic lanes_need_clock;
    logic sequencer_active;

    assign det_start = state == DETECT_START;
    assign det_step_base = {step_index[0], 12'd0};
    assign sort_clear = state == DETECT_START;
    assign sort_finish = state == FINISH;
    assign sort_pop = state == FILL && sort_top_valid && pointer < 3'(LANES);
    assign can_start = state == CANCEL_START;

    assign lanes_need_clock = (|lane_start) || (|allocate) || lanes_finished || !scan_done;
    assign sequencer_active = (state != IDLE && state != DETECT && state != GROUP_WAIT && state != LANES_RUN && state != CANCEL)
                            || (state == LANES_RUN && lanes_need_clock)
                            || write_state != WRITE_IDLE;

    assign en_sequencer = wake || det_done || can_done || (|lane_done) || ans_valid || sequencer_active;
    assign en_detector = state == DETECT_START || state == DETECT;
    assign en_sorter = state == DETECT_START || state == DETECT || state == FINISH || state == SETTLE
                     || state == FILL || state == FILL_GAP;
    assign en_lane = running;
    assign en_canceller = state == CANCEL_START || state == CANCEL;
    assign en_fifo_wr = state == REPORT || write_state != WRITE_IDLE || ans_valid;

endmodule
