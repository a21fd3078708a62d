// The sorter keeps up to sixteen detections of a round in fixed slots, ordered
// by power (ties by the smaller offset) through a rank list of slot numbers.
// A candidate first merges with an entry one sample away, and an odd candidate
// that finds none is dropped. It is then compared with the entries in rank
// order, one a cycle, for the echo and sidelobe bounds both ways, which also
// gives its place in the rank list. Finish hides the entries that never merged
// instead of moving them, and the head and the pops skip them.
module sorter (
    input  logic        gclk_sorter,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        cand_valid,
    input  logic [12:0] cand_offset,
    input  logic [23:0] cand_power,
    output logic        cand_ready,
    input  logic        finish,
    output logic [4:0]  count,
    input  logic        pop,
    output logic [12:0] top_offset,
    output logic [23:0] top_power,
    output logic        top_valid,
    output logic        en_sorter
);

    typedef enum logic [2:0] {
        IDLE,
        RELATE,
        NEIGHBOUR,
        MERGE_READ,
        MERGE,
        SCAN,
        REMOVE,
        INSERT
    } state_t;

    state_t      state_q;

    logic [11:0] slot_offset [16];
    logic [23:0] slot_power [16];
    logic [15:0] slot_write;
    logic [3:0]  rank_q [16];
    logic [15:0] paired_q;
    logic [15:0] valid_q;
    logic [4:0]  count_q;
    logic        full;
    logic        finished_q;

    logic [23:0] before_power_q;
    logic        zero_valid_q;
    logic [3:0]  zero_slot_q;
    logic [23:0] zero_power_q;
    logic        boundary_hit;
    logic [15:0] zero_hit;

    logic [11:0] new_offset_q;
    logic [23:0] new_power_q;
    logic        merged_q;
    logic        new_paired;
    logic        pair_drop;

    logic        searched_q;
    logic [6:0]  cand_half;
    logic [6:0]  other_half;
    logic [15:0] near;
    logic [15:0] pending_q;
    logic [3:0]  issue_slot;
    logic        neighbour_found_q;
    logic [3:0]  neighbour_slot_q;
    logic [3:0]  neighbour_position_q;
    logic        neighbour;
    logic        neighbour_q;
    logic        entry_check_q;

    logic [3:0]  finish_position;
    logic [3:0]  finish_slot;
    logic [3:0]  pop_slot;
    logic [3:0]  top_slot;
    logic        top_live;
    logic [3:0]  read_slot;
    logic [3:0]  scan_position_q;
    logic [3:0]  scan_slot_q;
    logic [15:0] scan_select_q;
    logic [3:0]  scan_slot_next;
    logic        go_neighbour;
    logic [15:0] pending_left;
    logic [11:0] scan_offset;
    logic [11:0] read_offset;
    logic [23:0] read_power;
    logic [11:0] entry_offset_q;
    logic [23:0] entry_power_q;
    logic [3:0]  entry_slot_q;
    logic        entry_last_q;
    logic        weak_relate;
    logic [3:0]  weak_shift;
    logic        strong_relate;
    logic [3:0]  strong_shift;
    logic        weak_relate_q;
    logic [3:0]  weak_shift_q;
    logic        strong_relate_q;
    logic [3:0]  strong_shift_q;
    logic        entry_above;
    logic        entry_left;
    logic        entry_echo;
    logic        cand_echo;
    logic        kill;
    logic        remove_entry;
    logic [15:0] remove_q;
    logic [3:0]  remove_slot;
    logic [4:0]  low_q;
    logic [4:0]  low_next;

    logic [15:0] live;
    logic [15:0] live_after_pop;
    logic [15:0] live_after_finish;
    logic [3:0]  head_position;
    logic [3:0]  pop_head_position;
    logic [3:0]  finish_head_position;
    logic [3:0]  finish_next_position;

    logic        idle_take;
    logic        idle_finish;
    logic        idle_pop;
    logic        remove_now;
    logic        insert_now;
    logic [3:0]  find_slot;
    logic [3:0]  head_slot;
    logic [3:0]  removed_slot;
    logic [15:0] find_hit;
    logic [3:0]  find_position;
    logic [15:0] shift_mask;
    logic [3:0]  last_position;
    logic [3:0]  free_slot;
    logic        top_valid_q;

    // lowest set bit, as a flat OR of the one-hot rather than a chain
    function automatic logic [3:0] first_set(input logic [15:0] bits);
        first_set = '0;
        for (int j = 0; j < 16; j++) begin
            if (bits[j] && ((bits & ((16'd1 << j) - 16'd1)) == 16'd0)) begin
                first_set = first_set | 4'(j);
            end
        end
    endfunction

    // list slots
    for (genvar s = 0; s < 16; s++) begin : g_slot
        sorter_slot u_slot (
            .clk         (gclk_sorter),
            .rst_n       (rst_core_n),
            .test_enable (scan_en),
            .write       (slot_write[s]),
            .offset_in   (new_offset_q),
            .power_in    (new_power_q),
            .offset      (slot_offset[s]),
            .power       (slot_power[s])
        );
        assign slot_write[s] = insert_now && (free_slot == 4'(s));
    end

    assign full = (count_q == 5'd16);

    // requests taken in IDLE, clear first
    assign idle_take = (state_q == IDLE) && !clear && cand_valid;
    assign idle_finish = (state_q == IDLE) && !clear && !cand_valid && finish;
    assign idle_pop = (state_q == IDLE) && !clear && !cand_valid && !finish && pop && top_valid_q;
    assign boundary_hit = zero_valid_q && (before_power_q >= zero_power_q);

    // Entries that are shown and popped. Until finish that is the whole list,
    // afterwards only the entries that merged with their other copy.
    always_comb begin
        for (int j = 0; j < 16; j++) begin
            live[j] = (5'(j) < count_q) && (paired_q[j] || !finished_q);
            live_after_pop[j] = live[j] && ((live & ((16'd1 << j) - 16'd1)) != 16'd0);
            live_after_finish[j] = (5'(j) < count_q) && paired_q[j];
            zero_hit[j] = (rank_q[j] == zero_slot_q);
        end
    end

    assign head_position = first_set(live);
    assign pop_head_position = first_set(live_after_pop);
    assign finish_head_position = first_set(live_after_finish);
    assign finish_next_position = first_set(live_after_finish & ~zero_hit);

    // Slots that may hold a neighbour: other parity, and the low bits of the
    // half offset equal to those of a neighbour. The scan of these slots
    // then checks the whole offset.
    assign cand_half = new_offset_q[7:1];
    assign other_half = new_offset_q[0] ? cand_half + 7'd1 : cand_half - 7'd1;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            near[s] = valid_q[s] && (slot_offset[s][0] != new_offset_q[0])
                    && ((slot_offset[s][7:1] == cand_half) || (slot_offset[s][7:1] == other_half));
        end
    end

    // Offset 4095 has no partner in the step, because 4096 is never reported.
    assign pair_drop = new_offset_q[0] && (new_offset_q != 12'hFFF);
    assign new_paired = merged_q || (new_offset_q == 12'hFFF);

    always_comb begin
        issue_slot = first_set(pending_q);
        remove_slot = first_set(remove_q);
    end

    assign go_neighbour = !merged_q && !searched_q && (near != 16'd0);
    assign pending_left = pending_q & ~(16'd1 << issue_slot);

    // The scan reads the list in rank order from the head, one entry a
    // cycle, and the neighbour search reads its slots in slot order. The slot
    // of the next read is found a cycle ahead, so every read starts from a
    // flop. After a merge the head is the one left by the removal.
    always_comb begin
        case (state_q)
            RELATE: scan_slot_next = go_neighbour ? first_set(near) : rank_q[1];
            NEIGHBOUR: scan_slot_next = (pending_left != 16'd0) ? first_set(pending_left) : rank_q[0];
            MERGE: scan_slot_next = find_hit[0] ? rank_q[1] : rank_q[0];
            SCAN: scan_slot_next = rank_q[scan_position_q + 4'd1];
            default: scan_slot_next = rank_q[0];
        endcase
    end

    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            scan_position_q <= '0;
            scan_slot_q <= '0;
            scan_select_q <= '0;
        end else begin
            if ((state_q == RELATE) || (state_q == SCAN)) begin
                scan_position_q <= scan_position_q + 4'd1;
            end else begin
                scan_position_q <= '0;
            end
            scan_slot_q <= scan_slot_next;
            scan_select_q <= 16'd1 << scan_slot_next;
        end
    end

    // Heads for the next cycle: as it is, after a pop and after a finish. The
    // head after a finish is found both with and without the entry at
    // offset 0, so the power compare of the boundary rule only selects.
    assign finish_position = boundary_hit ? finish_next_position : finish_head_position;
    assign head_slot = rank_q[head_position];
    assign pop_slot = rank_q[pop_head_position];
    assign finish_slot = rank_q[finish_position];

    // Shared read port; in IDLE it refreshes the top entry. Pop and finish
    // come late from the sequencer, which decides on top_valid, so they only
    // select among slots found beforehand.
    always_comb begin
        if (idle_finish) begin
            top_slot = finish_slot;
            top_live = (live_after_finish & ~(zero_hit & {16{boundary_hit}})) != 16'd0;
        end else if (idle_pop) begin
            top_slot = pop_slot;
            top_live = (live_after_pop != 16'd0);
        end else begin
            top_slot = head_slot;
            top_live = (live != 16'd0);
        end
        case (state_q)
            IDLE: read_slot = top_slot;
            MERGE_READ: read_slot = neighbour_slot_q;
            default: read_slot = scan_slot_q;
        endcase
    end

    assign read_offset = slot_offset[read_slot];
    assign read_power = slot_power[read_slot];

    // The offset relations of a scanned entry are formed while it is read,
    // from an offset port of their own, so the next cycle has only the rank
    // compare and the power bounds left. The port selects with a one-hot
    // copy of the slot number, which keeps the select fanout low.
    always_comb begin
        scan_offset = '0;
        for (int s = 0; s < 16; s++) begin
            scan_offset = scan_offset | (slot_offset[s] & {12{scan_select_q[s]}});
        end
    end

    sorter_echo u_echo (
        .entry_offset  (scan_offset),
        .cand_offset   (new_offset_q),
        .neighbour     (neighbour),
        .weak_relate   (weak_relate),
        .weak_shift    (weak_shift),
        .strong_relate (strong_relate),
        .strong_shift  (strong_shift)
    );

    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            entry_offset_q <= '0;
            entry_power_q <= '0;
            entry_slot_q <= '0;
            entry_last_q <= 1'b0;
            entry_check_q <= 1'b0;
            neighbour_q <= 1'b0;
            weak_relate_q <= 1'b0;
            weak_shift_q <= '0;
            strong_relate_q <= 1'b0;
            strong_shift_q <= '0;
        end else begin
            entry_offset_q <= read_offset;
            entry_power_q <= read_power;
            entry_slot_q <= read_slot;
            entry_last_q <= ({1'b0, scan_position_q} == count_q - 5'd1);
            entry_check_q <= (state_q == NEIGHBOUR) && (pending_q != 16'd0);
            neighbour_q <= neighbour;
            weak_relate_q <= weak_relate;
            weak_shift_q <= weak_shift;
            strong_relate_q <= strong_relate;
            strong_shift_q <= strong_shift;
        end
    end

    // rank and bounds of the entry read in the cycle before
    sorter_rank u_rank (
        .a_offset (entry_offset_q),
        .a_power  (entry_power_q),
        .b_offset (new_offset_q),
        .b_power  (new_power_q),
        .a_above  (entry_above)
    );

    // Both bounds are formed beside the rank compare, which then only picks one.
    assign cand_echo = strong_relate_q && (new_power_q <= (entry_power_q >> strong_shift_q));
    assign entry_echo = weak_relate_q && (entry_power_q <= (new_power_q >> weak_shift_q));
    assign kill = entry_above && cand_echo;
    assign remove_entry = !entry_above && entry_echo;
    assign entry_left = (entry_offset_q < new_offset_q);
    assign low_next = low_q + {4'd0, entry_above};

    // rank position of a slot, for removal and the neighbour order
    always_comb begin
        case (state_q)
            NEIGHBOUR: find_slot = entry_slot_q;
            MERGE: find_slot = neighbour_slot_q;
            default: find_slot = remove_slot;
        endcase
        find_position = '0;
        for (int j = 0; j < 16; j++) begin
            find_hit[j] = (rank_q[j] == find_slot);
            if (find_hit[j]) begin
                find_position = 4'(j);
            end
        end
    end

    // A pop removes the head, found by position rather than by slot.
    assign removed_slot = idle_pop ? head_slot : find_slot;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            if (idle_pop) begin
                shift_mask[j] = (4'(j) >= head_position);
            end else begin
                shift_mask[j] = |(find_hit & (16'hFFFF >> (15 - j)));
            end
        end
    end

    assign remove_now = idle_pop || (state_q == MERGE) || (state_q == REMOVE);
    assign insert_now = (state_q == INSERT);
    assign last_position = full ? 4'd15 : count_q[3:0];
    assign free_slot = rank_q[last_position];

    // rank list and occupancy
    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int j = 0; j < 16; j++) begin
                rank_q[j] <= 4'(j);
            end
            paired_q <= '0;
            valid_q <= '0;
            count_q <= '0;
            finished_q <= 1'b0;
            zero_valid_q <= 1'b0;
            zero_slot_q <= '0;
            zero_power_q <= '0;
        end else if (clear) begin
            valid_q <= '0;
            count_q <= '0;
            finished_q <= 1'b0;
            zero_valid_q <= 1'b0;
        end else if (idle_finish) begin
            // The entry at offset 0 leaves by losing its pair mark, which
            // needs no move of the rank list.
            finished_q <= 1'b1;
            if (boundary_hit) begin
                paired_q <= paired_q & ~zero_hit;
            end
        end else if (remove_now) begin
            // The removed slot moves to the end, so the list stays a
            // permutation and the free slots follow the entries.
            for (int j = 0; j < 15; j++) begin
                if (shift_mask[j]) begin
                    rank_q[j] <= rank_q[j + 1];
                    paired_q[j] <= paired_q[j + 1];
                end
            end
            rank_q[15] <= removed_slot;
            paired_q[15] <= 1'b0;
            valid_q[removed_slot] <= 1'b0;
            count_q <= count_q - 5'd1;
            if (removed_slot == zero_slot_q) begin
                zero_valid_q <= 1'b0;
            end
        end else if (insert_now) begin
            // On a full list the weakest slot is reused, which drops it.
            for (int j = 1; j < 16; j++) begin
                if ((4'(j) > low_q[3:0]) && (4'(j) <= last_position)) begin
                    rank_q[j] <= rank_q[j - 1];
                    paired_q[j] <= paired_q[j - 1];
                end
            end
            rank_q[low_q[3:0]] <= free_slot;
            paired_q[low_q[3:0]] <= new_paired;
            valid_q[free_slot] <= 1'b1;
            if (!full) begin
                count_q <= count_q + 5'd1;
            end
            if (new_offset_q == 12'd0) begin
                zero_valid_q <= 1'b1;
                zero_slot_q <= free_slot;
                zero_power_q <= new_power_q;
            end else if (free_slot == zero_slot_q) begin
                zero_valid_q <= 1'b0;
            end
        end
    end

    // candidate handling
    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state_q <= IDLE;
            before_power_q <= '0;
            new_offset_q <= '0;
            new_power_q <= '0;
            merged_q <= 1'b0;
            searched_q <= 1'b0;
            pending_q <= '0;
            remove_q <= '0;
            neighbour_found_q <= 1'b0;
            neighbour_slot_q <= '0;
            neighbour_position_q <= '0;
            low_q <= '0;
        end else if (clear) begin
            state_q <= IDLE;
            before_power_q <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (idle_take) begin
                        // Offset -1 only records the power before the step.
                        if (cand_offset[12]) begin
                            before_power_q <= cand_power;
                        end else begin
                            new_offset_q <= cand_offset[11:0];
                            new_power_q <= cand_power;
                            merged_q <= 1'b0;
                            searched_q <= 1'b0;
                            state_q <= RELATE;
                        end
                    end
                end
                RELATE: begin
                    pending_q <= near;
                    remove_q <= '0;
                    neighbour_found_q <= 1'b0;
                    low_q <= '0;
                    if (go_neighbour) begin
                        state_q <= NEIGHBOUR;
                    end else if (!merged_q && pair_drop) begin
                        state_q <= IDLE;
                    end else if (count_q == 5'd0) begin
                        state_q <= INSERT;
                    end else begin
                        state_q <= SCAN;
                    end
                end
                NEIGHBOUR: begin
                    // The stronger of two neighbours is the one ranked first.
                    // Without one the candidate goes back to take the scan.
                    if (entry_check_q && neighbour_q && (!neighbour_found_q || (find_position < neighbour_position_q))) begin
                        neighbour_found_q <= 1'b1;
                        neighbour_slot_q <= entry_slot_q;
                        neighbour_position_q <= find_position;
                    end
                    if (pending_q != 16'd0) begin
                        pending_q <= pending_left;
                    end else if (neighbour_found_q || (entry_check_q && neighbour_q)) begin
                        state_q <= MERGE_READ;
                    end else begin
                        searched_q <= 1'b1;
                        state_q <= RELATE;
                    end
                end
                MERGE_READ: begin
                    state_q <= MERGE;
                end
                MERGE: begin
                    if (entry_left) begin
                        new_offset_q <= entry_offset_q;
                    end
                    if (entry_above) begin
                        new_power_q <= entry_power_q;
                    end
                    merged_q <= 1'b1;
                    state_q <= RELATE;
                end
                SCAN: begin
                    // Stronger entries come first, so a candidate that is
                    // dropped has not marked any entry for removal yet.
                    low_q <= low_next;
                    if (remove_entry) begin
                        remove_q[entry_slot_q] <= 1'b1;
                    end
                    if (kill) begin
                        state_q <= IDLE;
                    end else if (entry_last_q) begin
                        if ((remove_q != 16'd0) || remove_entry) begin
                            state_q <= REMOVE;
                        end else if (low_next[4]) begin
                            state_q <= IDLE;
                        end else begin
                            state_q <= INSERT;
                        end
                    end
                end
                REMOVE: begin
                    remove_q[remove_slot] <= 1'b0;
                    if ((remove_q & ~(16'd1 << remove_slot)) == 16'd0) begin
                        state_q <= INSERT;
                    end
                end
                INSERT: begin
                    state_q <= IDLE;
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // The top entry follows the read port and is valid from the second IDLE
    // cycle, when the port has read the head. The flag is a flop of its own
    // because the sequencer's pop depends on it in the same cycle.
    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            top_valid_q <= 1'b0;
        end else begin
            top_valid_q <= (state_q == IDLE) && !cand_valid && !clear && top_live;
        end
    end

    always_comb begin
        count = '0;
        for (int j = 0; j < 16; j++) begin
            count = count + {4'd0, live[j]};
        end
    end

    assign cand_ready = (state_q == IDLE);
    assign top_valid = top_valid_q;
    assign top_offset = {1'b0, entry_offset_q};
    assign top_power = entry_power_q;
    assign en_sorter = clear || cand_valid || finish || pop || (state_q != IDLE);

endmodule
