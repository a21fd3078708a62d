// Sequencer testbench with behavioural detector, sorter, lanes, canceller and FIFO
`timescale 1ns / 1ps

module sequencer_tb;

    parameter int LANES = 4;
    parameter int STEPS = 14;
    parameter int SEED = 1;

    localparam int GROUP_MAX_CYCLES = (LANES <= 4) ? 3100 : 3800;
    localparam int FIFO_DEPTH = 40;

    // Clocks and gates
    // Every unit runs on its own gated clock, so a missing enable loses a
    // strobe and shows up as a failed check.
    logic clk_core = 1'b0;
    logic rst_n = 1'b0;

    always #4.34 clk_core = ~clk_core;

    logic en_detector;
    logic en_sorter;
    logic [LANES-1:0] en_lane;
    logic en_canceller;
    logic en_sequencer;
    logic en_fifo_wr;
    logic gate_detector;
    logic gate_sorter;
    logic [LANES-1:0] gate_lane;
    logic gate_canceller;
    logic gate_sequencer;
    logic gate_fifo;

    always_latch begin
        if (!clk_core) begin
            gate_detector = en_detector;
            gate_sorter = en_sorter;
            gate_lane = en_lane;
            gate_canceller = en_canceller;
            gate_sequencer = en_sequencer;
            gate_fifo = en_fifo_wr;
        end
    end

    wire gclk_detector = clk_core & gate_detector;
    wire gclk_sorter = clk_core & gate_sorter;
    wire gclk_canceller = clk_core & gate_canceller;
    wire gclk_sequencer = clk_core & gate_sequencer;
    wire gclk_fifo = clk_core & gate_fifo;
    wire [LANES-1:0] gclk_lane = {LANES{clk_core}} & gate_lane;

    // Device under test
    logic [31:0]         sample_count = '0;
    logic                enable = 1'b1;
    logic                round2_enable = 1'b1;
    logic                det_start;
    logic [12:0]         det_step_base;
    logic                det_done = 1'b0;
    logic                sort_clear;
    logic                sort_finish;
    logic                sort_pop;
    logic                sort_top_valid = 1'b0;
    logic [12:0]         sort_top_offset = '0;
    logic [23:0]         sort_top_power = '0;
    logic [LANES-1:0]    lane_start;
    logic [LANES*13-1:0] lane_start_sample;
    logic [LANES*3-1:0]  lane_slot;
    logic [LANES-1:0]    lane_done;
    logic [LANES-1:0]    lane_crc_ok;
    logic [LANES*48-1:0] lane_payload;
    logic [LANES*16-1:0] lane_crc_field;
    logic                can_start;
    logic [11:0]         can_span_first_word;
    logic [11:0]         can_span_pairs;
    logic [LANES-1:0]    can_lane_active;
    logic                can_done = 1'b0;
    logic                msg_valid;
    logic [31:0]         msg_word;
    logic                msg_last;
    logic                msg_ready;
    logic                msg_room;
    logic                ans_valid = 1'b0;
    logic [31:0]         ans_word0 = '0;
    logic [31:0]         ans_word1 = '0;
    logic                ans_ready;
    logic [31:0]         packets_ok;
    logic [31:0]         crc_fail;
    logic [31:0]         msg_dropped;
    logic [31:0]         deadline_miss;
    logic [15:0]         step_count;
    logic                busy;
    logic                in_round2;

    sequencer #(.LANES(LANES)) u_seq (
        .clk_core            (clk_core),
        .clk                 (gclk_sequencer),
        .rst_n               (rst_n),
        .sample_count        (sample_count),
        .enable              (enable),
        .round2_enable       (round2_enable),
        .det_start           (det_start),
        .det_step_base       (det_step_base),
        .det_done            (det_done),
        .sort_clear          (sort_clear),
        .sort_finish         (sort_finish),
        .sort_pop            (sort_pop),
        .sort_top_valid      (sort_top_valid),
        .sort_top_offset     (sort_top_offset),
        .sort_top_power      (sort_top_power),
        .lane_start          (lane_start),
        .lane_start_sample   (lane_start_sample),
        .lane_slot           (lane_slot),
        .lane_done           (lane_done),
        .lane_crc_ok         (lane_crc_ok),
        .lane_payload        (lane_payload),
        .lane_crc_field      (lane_crc_field),
        .can_start           (can_start),
        .can_span_first_word (can_span_first_word),
        .can_span_pairs      (can_span_pairs),
        .can_lane_active     (can_lane_active),
        .can_done            (can_done),
        .msg_valid           (msg_valid),
        .msg_word            (msg_word),
        .msg_last            (msg_last),
        .msg_ready           (msg_ready),
        .msg_room            (msg_room),
        .ans_valid           (ans_valid),
        .ans_word0           (ans_word0),
        .ans_word1           (ans_word1),
        .ans_ready           (ans_ready),
        .packets_ok          (packets_ok),
        .crc_fail            (crc_fail),
        .msg_dropped         (msg_dropped),
        .deadline_miss       (deadline_miss),
        .step_count          (step_count),
        .busy                (busy),
        .in_round2           (in_round2),
        .en_detector         (en_detector),
        .en_sorter           (en_sorter),
        .en_lane             (en_lane),
        .en_canceller        (en_canceller),
        .en_sequencer        (en_sequencer),
        .en_fifo_wr          (en_fifo_wr)
    );

    // Error reporting
    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    task automatic expect_true(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 30) begin
                $display("cycle %0d: FAIL %s", cycle, what);
            end
        end
    endtask

    // Sample counter, four samples every 60 cycles
    int sample_phase = 0;
    logic [31:0] count_history [2];

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        count_history[1] <= count_history[0];
        count_history[0] <= sample_count;
        if (rst_n) begin
            if (sample_phase == 59) begin
                sample_phase <= 0;
                sample_count <= sample_count + 32'd4;
            end else begin
                sample_phase <= sample_phase + 1;
            end
        end
    end

    // Step scenario
    // Each step gets its own entry lists, lane and canceller durations and
    // switches; steps are indexed by the step number modulo STEPS.
    typedef struct {
        int    offset;
        int    power;
        bit    pass;
    } entry_t;

    entry_t      round_entries [2][$];
    int          lane_cycles [STEPS];
    int          cancel_extra [STEPS];
    bit          step_enable [STEPS];
    bit          fifo_stall [STEPS];
    int          entry_count [STEPS][2];
    int          pass_percent [STEPS];
    bit          all_even [STEPS];
    bit          cluster [STEPS];
    int          lane_until [STEPS];
    int          reuse_percent [STEPS];
    bit          repeat_test [STEPS];

    function automatic int current_step();
        return int'(step_count);
    endfunction

    // Round 2 takes some offsets of round 1 again, exactly or one sample
    // off. The scripted repeat step leads with a whole group of repeats and
    // then alternates new offsets and repeats, so that counting a repeat as a
    // packet would end the step early at the packet limit. One round-1 entry
    // fails and comes back in round 2's second group, where it must be
    // reported.
    function automatic int fresh_offset(input int step, input int round, input int n,
                                        input int first_offsets [int], input int used_offsets [int]);
        int offset;
        int pick;
        bit reuse;
        pick = (round_entries[0].size() > 0) ? $urandom_range(round_entries[0].size() - 1) : 0;
        reuse = round == 1 && round_entries[0].size() > 0 && $urandom_range(99) < reuse_percent[step];
        offset = cluster[step] ? $urandom_range(40) : $urandom_range(4095);
        if (repeat_test[step] && round == 1) begin
            pick = round_entries[0][n % round_entries[0].size()].offset + (n % 2 == 0 ? 1 : -1);
            if (pick >= 0 && !first_offsets.exists(pick) && !used_offsets.exists(pick)) begin
                offset = pick;
            end
        end else if (reuse) begin
            offset = round_entries[0][pick].offset;
            if ($urandom_range(3) == 0) begin
                offset = (offset == 0) ? 1 : (offset == 4095) ? 4094 : offset + (($urandom_range(1) == 0) ? 1 : -1);
            end
        end
        if (all_even[step]) begin
            offset = offset & ~1;
        end
        return offset;
    endfunction

    function automatic void build_round(input int step, input int round);
        int used_offsets [int];
        int first_offsets [int];
        int count;
        int power;
        int repeats;
        foreach (round_entries[0][n]) begin
            first_offsets[round_entries[0][n].offset] = 1;
        end
        round_entries[round] = {};
        count = entry_count[step][round];
        power = 'hF00000;
        repeats = 0;
        for (int n = 0; n < count; n++) begin
            entry_t entry;
            int offset;
            if (repeat_test[step] && round == 1 && (n < LANES || (n - LANES) % 2 == 1)) begin
                offset = round_entries[0][repeats].offset;
                repeats++;
            end else begin
                do begin
                    offset = fresh_offset(step, round, n, first_offsets, used_offsets);
                end while (used_offsets.exists(offset) || (repeat_test[step] && round == 1 && first_offsets.exists(offset)));
            end
            used_offsets[offset] = 1;
            power = power - 1 - $urandom_range(20000);
            entry.offset = offset;
            entry.power = power;
            entry.pass = ($urandom_range(99) < pass_percent[step]);
            if (repeat_test[step] && round == 0 && n == LANES + 1) begin
                entry.pass = 1'b0;
            end
            round_entries[round].push_back(entry);
        end
    endfunction

    initial begin
        void'($urandom(SEED));
        for (int s = 0; s < STEPS; s++) begin
            lane_cycles[s] = 660 + $urandom_range(40);
            cancel_extra[s] = 12;
            step_enable[s] = 1'b1;
            fifo_stall[s] = 1'b0;
            all_even[s] = 1'b0;
            pass_percent[s] = 75;
            cluster[s] = 1'b0;
            lane_until[s] = 0;
            reuse_percent[s] = 40;
            repeat_test[s] = 1'b0;
            entry_count[s][0] = $urandom_range(16);
            entry_count[s][1] = $urandom_range(12);
        end
        // full list in both rounds
        entry_count[1][0] = 16;
        entry_count[1][1] = 16;
        pass_percent[1] = 100;
        // slow lanes: the deadline test ends the step
        lane_cycles[3] = 9000;
        entry_count[3][0] = 16;
        // empty step and a disabled one
        entry_count[4][0] = 0;
        step_enable[6] = 1'b0;
        // overrunning canceller: the step is cut
        cancel_extra[7] = 16000;
        entry_count[7][0] = 16;
        // FIFO reader stopped: messages are dropped
        fifo_stall[8] = 1'b1;
        fifo_stall[9] = 1'b1;
        entry_count[8][0] = 16;
        entry_count[9][0] = 16;
        // one parity only: lanes beyond four wait for a slot
        all_even[2] = 1'b1;
        entry_count[2][0] = 16;
        all_even[10] = 1'b1;
        entry_count[10][0] = 12;
        // lanes that end so that the next group decision falls just inside
        // and just outside the deadline margin
        for (int s = 5; s <= 11; s += 6) begin
            cluster[s] = 1'b1;
            entry_count[s][0] = 16;
            pass_percent[s] = 100;
        end
        lane_until[5] = 8192 - (GROUP_MAX_CYCLES + 240) / 15 - 50;
        // lanes ending past the deadline but before the next step is due: a
        // plain stop, not a miss
        cluster[12] = 1'b1;
        entry_count[12][0] = 2 * LANES;
        lane_until[12] = 8300;
        // a round-1 list used up late: round 2 must not start
        cluster[0] = 1'b1;
        entry_count[0][0] = LANES;
        pass_percent[0] = 100;
        lane_until[0] = 8192 - (4700 + GROUP_MAX_CYCLES + 240) / 15 + 40;
        // and used up just in time for round 2
        cluster[9] = 1'b1;
        entry_count[9][0] = LANES;
        entry_count[9][1] = 2;
        pass_percent[9] = 100;
        lane_until[9] = 8192 - (4700 + GROUP_MAX_CYCLES + 240) / 15 - 56;
        lane_until[11] = 8192 - (GROUP_MAX_CYCLES + 240) / 15 - 45;
        // repeats in round 2 that would reach the packet limit if counted
        repeat_test[13] = 1'b1;
        cluster[13] = 1'b1;
        entry_count[13][0] = (3 * LANES < 16) ? 3 * LANES : 16;
        entry_count[13][1] = 16;
        pass_percent[13] = 100;
    end

    always @(posedge clk_core) begin
        enable <= step_enable[current_step() % STEPS];
    end

    // Phase tracking
    int  step_base;
    int  group_lanes;
    int  group_offsets [LANES];
    int  group_powers [LANES];
    bit  group_pass [LANES];
    int  step_passes = 0;
    int  step_repeats = 0;
    int  step_reported [int];
    int  first_failed [int];
    bit  step_cancelled = 1'b0;
    int  expect_misses = 0;
    bit  detect_busy = 1'b0;
    bit  detect_finished = 1'b0;
    int  round_now = 0;
    int  steps_started = 0;
    int  groups_started = 0;
    int  rounds2_started = 0;
    int  deadline_stops = 0;
    int  limit_stops = 0;
    int  waited_lanes = 0;
    int  window_stops = 0;
    int  window_starts = 0;
    int  round2_refused = 0;
    int  round2_late = 0;
    int  repeats_seen = 0;
    int  repeat_groups = 0;
    int  neighbours_reported = 0;
    int  found_again = 0;
    int  limit_past_repeats = 0;
    int  expect_crc_fails = 0;
    bit  group_cancel_seen = 1'b0;
    longint due_cycle = -1;

    function automatic int position_of(input logic [31:0] count);
        return int'(count) - (current_step() * 4096);
    endfunction

    // State of the machine, sampled between edges
    string state_name = "IDLE";
    string previous_state = "IDLE";
    bit    round2_now = 1'b0;
    bit    previous_round2 = 1'b0;

    always @(negedge clk_core) begin
        previous_state = state_name;
        state_name = u_seq.state.name();
        previous_round2 = round2_now;
        round2_now = in_round2;
    end

    // Detector stand-in
    int detect_count = 0;

    always @(posedge gclk_detector) begin
        det_done <= 1'b0;
        if (det_start) begin
            expect_true(!detect_busy, "detector started twice");
            expect_true(det_step_base == 13'((current_step() * 4096) % 8192), "detector step base");
            expect_true(position_of(sample_count) >= 4608, "detection before all preambles are stored");
            detect_busy = 1'b1;
            detect_count <= 4700;
            round_now = int'(in_round2);
        end else if (detect_busy) begin
            if (detect_count == 1) begin
                det_done <= 1'b1;
                detect_busy = 1'b0;
                detect_finished = 1'b1;
                build_round(current_step() % STEPS, round_now);
            end
            detect_count <= detect_count - 1;
        end
    end

    // Sorter stand-in
    entry_t sorter_list [$];
    bit     sorter_finished = 1'b0;

    always @(posedge gclk_sorter) begin
        if (sort_clear) begin
            sorter_list = {};
            sorter_finished = 1'b0;
        end
        if (sort_finish) begin
            expect_true(detect_finished, "sorter finished before detection");
            sorter_list = round_entries[round_now];
            sorter_finished = 1'b1;
            detect_finished = 1'b0;
        end
        if (sort_pop) begin
            expect_true(sorter_finished, "pop before the sorter finished");
            expect_true(sorter_list.size() > 0, "pop from an empty list");
            if (sorter_list.size() > 0) begin
                void'(sorter_list.pop_front());
            end
        end
        sort_top_valid <= sorter_finished && sorter_list.size() > 0;
        if (sorter_list.size() > 0) begin
            sort_top_offset <= 13'(sorter_list[0].offset);
            sort_top_power <= 24'(sorter_list[0].power);
        end
    end

    // Lane stand-ins
    bit lane_running [LANES];
    int lane_left [LANES];
    bit lane_pass_of [int];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic        done_bit = 1'b0;
        logic        crc_ok_bit = 1'b0;
        logic [47:0] payload_bits = '0;
        logic [15:0] crc_bits = '0;

        assign lane_done[l] = done_bit;
        assign lane_crc_ok[l] = crc_ok_bit;
        assign lane_payload[l * 48 +: 48] = payload_bits;
        assign lane_crc_field[l * 16 +: 16] = crc_bits;

        always @(posedge gclk_lane[l]) begin
            done_bit <= 1'b0;
            if (lane_start[l]) begin
                int sample;
                sample = int'(lane_start_sample[l * 13 +: 13]);
                expect_true(!lane_running[l], "lane started while running");
                expect_true(lane_slot[l * 3] == lane_start_sample[l * 13], "slot parity");
                for (int m = 0; m < LANES; m++) begin
                    if (m != l && lane_running[m]) begin
                        expect_true(lane_slot[m * 3 +: 3] != lane_slot[l * 3 +: 3], "two lanes on one slot");
                    end
                end
                lane_running[l] = 1'b1;
                lane_left[l] = lane_cycles[current_step() % STEPS] + $urandom_range(30);
                crc_ok_bit <= 1'b0;
            end else if (lane_running[l]) begin
                lane_left[l]--;
                if (lane_until[current_step() % STEPS] != 0) begin
                    lane_left[l] = (position_of(sample_count) >= lane_until[current_step() % STEPS]) ? 0 : 1;
                end
                if (lane_left[l] == 0) begin
                    int sample;
                    sample = int'(lane_start_sample[l * 13 +: 13]);
                    lane_running[l] = 1'b0;
                    done_bit <= 1'b1;
                    crc_ok_bit <= lane_pass_of.exists(sample) ? lane_pass_of[sample] : 1'b0;
                    payload_bits <= {sample[12:0], 3'(l), 32'($urandom)};
                    crc_bits <= 16'($urandom);
                end
            end
        end
    end

    // Group monitor
    // Pops give the lane order. A lane must start with its entry's sample
    // and a lane beyond four of one parity only after one of them is done.
    int pops_in_group = 0;
    int parity_running [2];

    always @(posedge clk_core) begin
        if (rst_n && gate_sorter && sort_pop) begin
            if (pops_in_group == 0) begin
                groups_started++;
                for (int l = 0; l < LANES; l++) begin
                    group_pass[l] = 1'b0;
                end
            end
            group_offsets[pops_in_group] = int'(sort_top_offset);
            group_powers[pops_in_group] = int'(sort_top_power);
            foreach (round_entries[round_now][n]) begin
                if (round_entries[round_now][n].offset == int'(sort_top_offset)) begin
                    lane_pass_of[int'((current_step() * 4096 + int'(sort_top_offset)) % 8192)] = round_entries[round_now][n].pass;
                end
            end
            pops_in_group++;
            group_lanes = pops_in_group;
        end
        if (rst_n && state_name == "GROUP_CHECK") begin
            pops_in_group = 0;
        end
        for (int l = 0; l < LANES; l++) begin
            if (rst_n && gate_lane[l] && lane_start[l]) begin
                int parity;
                expect_true(l < group_lanes, "lane started without an entry");
                expect_true(int'(lane_start_sample[l * 13 +: 13]) == (current_step() * 4096 + group_offsets[l]) % 8192,
                            "lane start sample");
                parity = int'(lane_start_sample[l * 13]);
                parity_running[parity]++;
                expect_true(parity_running[parity] <= 4, "more than four lanes of one parity");
            end
            if (rst_n && gate_lane[l] && lane_done[l]) begin
                parity_running[int'(lane_start_sample[l * 13])]--;
            end
        end
    end

    // Canceller stand-in and span check
    typedef struct {
        logic [31:0] words [4];
    } message_t;

    message_t expected_messages [$];
    int       cancel_left = 0;
    bit       cancel_busy = 1'b0;

    always @(posedge gclk_canceller) begin
        can_done <= 1'b0;
        if (can_start) begin
            int smin;
            int smax;
            int first_pair;
            int last_pair;
            logic [LANES-1:0] mask;
            mask = '0;
            smin = 1 << 20;
            smax = -1;
            for (int l = 0; l < group_lanes; l++) begin
                expect_true(!lane_running[l], "canceller started before a lane finished");
                if (lane_crc_ok[l]) begin
                    mask[l] = 1'b1;
                    smin = (group_offsets[l] < smin) ? group_offsets[l] : smin;
                    smax = (group_offsets[l] > smax) ? group_offsets[l] : smax;
                end
            end
            first_pair = (current_step() * 4096 + smin) / 4;
            last_pair = (current_step() * 4096 + smax + 2559) / 4;
            expect_true(can_lane_active == mask, "canceller lane mask");
            expect_true(can_span_first_word == 12'((first_pair * 2) % 4096), "span first word");
            expect_true(int'(can_span_pairs) == last_pair - first_pair + 1, "span pairs");
            if (round_now == 0) begin
                step_cancelled = 1'b1;
            end
            group_cancel_seen = 1'b1;
            begin
                int group_repeats;
                group_repeats = 0;
                for (int l = 0; l < group_lanes; l++) begin
                    if (lane_crc_ok[l] && step_reported.exists(group_offsets[l])) begin
                        step_repeats++;
                        repeats_seen++;
                        group_repeats++;
                    end else if (lane_crc_ok[l]) begin
                        message_t m;
                        m.words[0] = {4'h1, 1'(round_now), 3'(l), 12'(current_step()), 12'(group_offsets[l])};
                        m.words[1] = lane_payload[l * 48 + 16 +: 32];
                        m.words[2] = {lane_payload[l * 48 +: 16], lane_crc_field[l * 16 +: 16]};
                        m.words[3] = {8'h00, 24'(group_powers[l])};
                        expected_messages.push_back(m);
                        if (step_reported.exists(group_offsets[l] - 1) || step_reported.exists(group_offsets[l] + 1)) begin
                            neighbours_reported++;
                        end
                        if (round_now == 1 && first_failed.exists(group_offsets[l])) begin
                            found_again++;
                        end
                        step_reported[group_offsets[l]] = 1;
                        step_passes++;
                    end else if (round_now == 0) begin
                        first_failed[group_offsets[l]] = 1;
                    end
                end
                if (group_repeats == group_lanes) begin
                    repeat_groups++;
                end
            end
            cancel_busy = 1'b1;
            cancel_left = int'(can_span_pairs) + cancel_extra[current_step() % STEPS];
        end else if (cancel_busy) begin
            cancel_left--;
            if (cancel_left == 0) begin
                cancel_busy = 1'b0;
                can_done <= 1'b1;
            end
        end
    end

    // Message FIFO stand-in
    int          fifo_words = 0;
    int          drain_phase = 0;
    logic [31:0] unit_words [$];
    int          messages_seen = 0;
    int          messages_dropped_seen = 0;
    int          answers_seen = 0;
    logic [31:0] expected_answers [$];

    assign msg_room = (FIFO_DEPTH - fifo_words) >= 4;
    assign msg_ready = fifo_words < FIFO_DEPTH;

    always @(posedge clk_core) begin
        if (rst_n && !fifo_stall[current_step() % STEPS]) begin
            drain_phase <= drain_phase + 1;
            if (drain_phase % 40 == 0 && fifo_words > 0) begin
                fifo_words--;
            end
        end
        if (gate_fifo && gate_sequencer && u_seq.message_drop) begin
            expect_true(!msg_room, "message dropped with room");
            expect_true(expected_messages.size() > 0, "dropped message not expected");
            if (expected_messages.size() > 0) begin
                void'(expected_messages.pop_front());
            end
            messages_dropped_seen++;
        end
        if (gate_fifo && msg_valid && msg_ready) begin
            fifo_words++;
            unit_words.push_back(msg_word);
            if (msg_last) begin
                if (unit_words[0][31:28] == 4'h1) begin
                    expect_true(unit_words.size() == 4, "message length");
                    expect_true(expected_messages.size() > 0, "unexpected message");
                    if (expected_messages.size() > 0 && unit_words.size() == 4) begin
                        message_t m;
                        m = expected_messages.pop_front();
                        for (int w = 0; w < 4; w++) begin
                            if (unit_words[w] != m.words[w]) begin
                                $display("  message word %0d: got %h, want %h", w, unit_words[w], m.words[w]);
                            end
                            expect_true(unit_words[w] == m.words[w], "message word");
                        end
                    end
                    messages_seen++;
                end else begin
                    expect_true(unit_words.size() == 2, "answer length");
                    expect_true(expected_answers.size() >= 2, "unexpected answer");
                    if (expected_answers.size() >= 2 && unit_words.size() == 2) begin
                        expect_true(unit_words[0] == expected_answers.pop_front(), "answer word 0");
                        expect_true(unit_words[1] == expected_answers.pop_front(), "answer word 1");
                    end
                    answers_seen++;
                end
                unit_words = {};
            end else begin
                expect_true(unit_words.size() < 4, "unit without last word");
            end
        end
    end

    // Answer priority: a message never starts while an answer could go
    string write_name = "WRITE_IDLE";
    bit    answer_could_go = 1'b0;
    int    answer_waits = 0;

    always @(negedge clk_core) begin
        string now_name;
        now_name = u_seq.write_state.name();
        if (write_name == "WRITE_IDLE" && now_name == "WRITE_MESSAGE0") begin
            expect_true(!answer_could_go, "message went before a waiting answer");
        end
        if (write_name == "WRITE_IDLE" && answer_could_go && now_name == "WRITE_ANSWER0" && u_seq.message_request) begin
            answer_waits++;
        end
        write_name = now_name;
        answer_could_go = ans_valid && msg_room && gate_sequencer;
    end

    // Configuration answers at random times
    int answer_wait = 2000;

    always @(posedge clk_core) begin
        if (rst_n) begin
            if (ans_valid) begin
                if (ans_ready) begin
                    ans_valid <= 1'b0;
                    answer_wait <= 20 + $urandom_range(1500);
                end
            end else if (state_name == "REPORT" && answer_wait > 8) begin
                answer_wait <= $urandom_range(8);
            end else if (answer_wait == 0) begin
                logic [31:0] first;
                logic [31:0] second;
                first = {4'h2, 4'h0, 8'h52, 8'($urandom), 8'h00};
                second = $urandom;
                ans_word0 <= first;
                ans_word1 <= second;
                ans_valid <= 1'b1;
                expected_answers.push_back(first);
                expected_answers.push_back(second);
            end else begin
                answer_wait <= answer_wait - 1;
            end
        end
    end

    // Step rules
    // Every decision is checked between edges against the deadline formula,
    // the packet limit and the round-2 condition. The registered position
    // tests see the count from two edges before the decision.
    int last_step = -1;

    always @(negedge clk_core) begin
        int position;
        int left;
        if (rst_n) begin
            position = position_of(count_history[1]);
            left = 8192 - position;
            if (int'(step_count) != last_step) begin
                last_step = int'(step_count);
                step_passes = 0;
                step_repeats = 0;
                step_reported.delete();
                first_failed.delete();
                step_cancelled = 1'b0;
            end
            if ((state_name == "IDLE" && enable && position_of(sample_count) >= 4608)
                || (state_name == "GROUP_WAIT" && position_of(sample_count) >= 6656)) begin
                if (due_cycle < 0) begin
                    due_cycle = cycle;
                end
                expect_true(cycle - due_cycle <= 4, "sequencer not woken when due");
            end else begin
                due_cycle = -1;
            end
            if (previous_state == "IDLE" && state_name == "DETECT_START") begin
                expect_true(enable, "step started while disabled");
                expect_true(position >= 4608, "step started early");
                steps_started++;
            end
            if (previous_state == "GROUP_CHECK") begin
                bit limit;
                bit cut;
                bit group_ok;
                bit round_ok;
                limit = step_passes >= 4 * LANES;
                cut = position >= 8704;
                group_ok = left * 15 >= GROUP_MAX_CYCLES + 240;
                round_ok = left * 15 >= 4700 + GROUP_MAX_CYCLES + 240;
                expect_true(position >= 6656, "group decision before all bursts are stored");
                if (cut) begin
                    expect_true(state_name == "STEP_END", "cut step not ended");
                    expect_misses++;
                end else if (limit) begin
                    expect_true(state_name == "STEP_END", "packet limit not applied");
                    limit_stops++;
                end else if (!group_ok) begin
                    expect_true(state_name == "STEP_END", "group started past the deadline test");
                    if (sort_top_valid) begin
                        deadline_stops++;
                        if (left * 15 >= GROUP_MAX_CYCLES) begin
                            window_stops++;
                        end
                    end
                end else if (sort_top_valid) begin
                    expect_true(state_name == "FILL", "group not started");
                    if (step_passes + step_repeats >= 4 * LANES) begin
                        limit_past_repeats++;
                    end
                    if (left * 15 < GROUP_MAX_CYCLES + 240 + 180) begin
                        window_starts++;
                    end
                end else if (!previous_round2 && step_cancelled && round2_enable && round_ok) begin
                    expect_true(state_name == "DETECT_START", "round 2 not started");
                    rounds2_started++;
                    if (left * 15 < 4700 + GROUP_MAX_CYCLES + 240 + 900) begin
                        round2_late++;
                    end
                end else begin
                    if (!previous_round2 && step_cancelled && round2_enable) begin
                        round2_refused++;
                    end
                    expect_true(state_name == "STEP_END", $sformatf("step not ended (%s, position %0d, cancelled %0d, round 2 %0d)", state_name, position, step_cancelled, previous_round2));
                end
            end
            if ((previous_state == "DETECT" || previous_state == "LANES_RUN") && state_name == "STEP_END") begin
                expect_true(position >= 8704, "step cut early");
                expect_misses++;
            end
            if (previous_state != "REPORT" && state_name == "REPORT") begin
                bit any_pass;
                any_pass = 1'b0;
                for (int l = 0; l < group_lanes; l++) begin
                    if (!lane_crc_ok[l]) begin
                        expect_crc_fails++;
                    end
                    any_pass = any_pass || lane_crc_ok[l];
                end
                expect_true(group_cancel_seen == any_pass, "group with a passing lane not cancelled");
                group_cancel_seen = 1'b0;
            end
            if (previous_state == "LANES_RUN" && state_name != "LANES_RUN") begin
                for (int l = 0; l < LANES; l++) begin
                    expect_true(!lane_running[l], "group left with a lane running");
                end
            end
        end
    end

    // Run
    int   lanes_waited = 0;

    always @(posedge clk_core) begin
        if (rst_n && u_seq.state.name() == "LANES_RUN" && |u_seq.waiting && !(|u_seq.allocate)) begin
            lanes_waited++;
        end
    end

    initial begin
        repeat (10) @(posedge clk_core);
        rst_n = 1'b1;
        while (int'(step_count) < STEPS && cycle < (longint'(STEPS) + 2) * 61440) begin
            @(posedge clk_core);
        end
        expect_true(int'(step_count) >= STEPS, "steps stopped advancing");
        repeat (20000) @(posedge clk_core);
        expect_true(expected_messages.size() == 0, "messages missing");
        expect_true(expected_answers.size() == 0, "answers missing");
        expect_true(int'(packets_ok) == messages_seen + messages_dropped_seen, "PACKETS_OK count");
        expect_true(int'(msg_dropped) == messages_dropped_seen, "MSG_DROPPED count");
        expect_true(int'(deadline_miss) == expect_misses, "DEADLINE_MISS count");
        expect_true(int'(crc_fail) == expect_crc_fails, "CRC_FAIL count");
        expect_true(repeats_seen > 0, "no repeated offset passed");
        expect_true(repeat_groups > 0, "no group of repeats only");
        expect_true(neighbours_reported > 0, "no offset next to a reported one was reported");
        expect_true(found_again > 0, "no round-1 failure reported in round 2");
        expect_true(limit_past_repeats > 0, "repeats never reached the packet limit");
        expect_true(expect_misses > 0, "no deadline miss exercised");
        expect_true(deadline_stops > 0, "deadline test never stopped a step");
        expect_true(window_stops > 0, "no group decision inside the deadline margin");
        expect_true(window_starts > 0, "no group decision just above the deadline margin");
        expect_true(round2_refused > 0, "round 2 never refused by its deadline test");
        expect_true(round2_late > 0, "no round 2 started close to its deadline test");
        expect_true(limit_stops > 0, "packet limit never reached");
        expect_true(rounds2_started > 0, "no round 2");
        expect_true(messages_dropped_seen > 0, "no message dropped");
        expect_true(answers_seen > 0, "no answer sent");
        expect_true(answer_waits > 0, "no answer went ahead of a waiting message");
        if (LANES > 4) begin
            expect_true(lanes_waited > 0, "no lane waited for a slot");
        end
        $display("sequencer LANES=%0d SEED=%0d: %0d steps, %0d groups, %0d round-2 detections, %0d messages, %0d dropped, %0d answers, %0d deadline stops (%0d in the margin, %0d starts just above it), %0d limit stops, %0d deadline misses, CRC fails %0d",
                 LANES, SEED, steps_started, groups_started, rounds2_started, messages_seen, messages_dropped_seen,
                 answers_seen, deadline_stops, window_stops, window_starts, limit_stops, expect_misses, crc_fail);
        $display("sequencer repeats: %0d repeated lanes (%0d groups of repeats only), %0d reported next to a reported offset, %0d found again in round 2, %0d groups started past the limit counting repeats",
                 repeats_seen, repeat_groups, neighbours_reported, found_again, limit_past_repeats);
        $display("sequencer: %0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "sequencer testbench failed");
        end
        $finish;
    end

endmodule
