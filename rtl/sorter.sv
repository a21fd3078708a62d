// Candidate sorter. The list keeps up to sixteen detections in fixed slots
// that are written only from the candidate register, and a rank list of slot
// numbers orders them by power (ties by the smaller offset). For each
// candidate the slots whose offsets could relate to it (low five bits within
// one of its own) are scanned one per cycle for the merge and echo rules, then
// a binary search over the rank list finds its place. A candidate weaker than
// every entry of a full list is dropped after one compare.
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

    typedef enum logic [3:0] {
        IDLE,
        RELATE,
        WEAKEST,
        SCAN,
        MERGE_READ,
        MERGE,
        REMOVE,
        SEARCH
    } state_t;

    state_t      state_q;

    logic [11:0] slot_offset [16];
    logic [23:0] slot_power [16];
    logic [15:0] slot_write;
    logic [3:0]  rank_q [16];
    logic [15:0] valid_q;
    logic [4:0]  count_q;
    logic        full;

    logic        before_valid_q;
    logic [23:0] before_power_q;
    logic        zero_valid_q;
    logic [3:0]  zero_slot_q;
    logic [23:0] zero_power_q;

    logic [11:0] new_offset_q;
    logic [23:0] new_power_q;
    logic        merged_q;

    logic [15:0] related;
    logic [4:0]  grid_base;
    logic [15:0] pending_q;
    logic [3:0]  issue_slot;
    logic [15:0] remove_q;
    logic [3:0]  remove_slot;
    logic        neighbour_found_q;
    logic [3:0]  neighbour_slot_q;
    logic [3:0]  neighbour_position_q;
    logic        dropped_q;
    logic        weakest_q;

    logic [3:0]  read_slot;
    logic [3:0]  read_position;
    logic [11:0] read_offset;
    logic [23:0] read_power;
    logic [11:0] entry_offset_q;
    logic [23:0] entry_power_q;
    logic [3:0]  entry_slot_q;
    logic [3:0]  entry_position_q;
    logic        entry_check_q;
    logic        entry_weakest_q;
    logic [11:0] scan_offset;
    logic        scan_neighbour;
    logic        scan_weak_relate;
    logic [2:0]  scan_weak_shift;
    logic        scan_strong_relate;
    logic [2:0]  scan_strong_shift;
    logic        neighbour_q;
    logic        weak_relate_q;
    logic [2:0]  weak_shift_q;
    logic        strong_relate_q;
    logic [2:0]  strong_shift_q;
    logic        entry_above;
    logic        entry_left;
    logic [23:0] strong_power;
    logic [23:0] weak_power;
    logic [2:0]  bound;
    logic        echo;
    logic        last_neighbour;
    logic        last_drop;
    logic        last_remove;

    logic [2:0]  step_q;
    logic [2:0]  first_step;
    logic [3:0]  first_probe;
    logic [3:0]  step_add;
    logic [3:0]  probe_low;
    logic [3:0]  probe_high;
    logic [3:0]  next_probe;
    logic [3:0]  low_q;
    logic [3:0]  low_next;
    logic        probe_above;

    logic        idle_take;
    logic        idle_finish;
    logic        idle_pop;
    logic        boundary_hit;
    logic        boundary_drop;
    logic        head_moves;
    logic        remove_now;
    logic        insert_now;
    logic [3:0]  find_slot;
    logic [15:0] find_hit;
    logic [3:0]  find_position;
    logic [15:0] shift_mask;
    logic [3:0]  last_position;
    logic [3:0]  free_slot;
    logic [11:0] top_offset_q;
    logic [23:0] top_power_q;
    logic        top_fresh_q;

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
    assign idle_pop = (state_q == IDLE) && !clear && !cand_valid && !finish && pop && (count_q != 5'd0);
    assign boundary_hit = zero_valid_q && before_valid_q && (before_power_q >= zero_power_q);
    assign boundary_drop = idle_finish && boundary_hit;

    // The head entry leaves on a pop, or at finish when it is the entry at offset 0.
    assign head_moves = (pop && !finish) || (finish && boundary_hit && (zero_slot_q == rank_q[0]));

    // slots that may relate: low five offset bits within one of the candidate's
    assign grid_base = new_offset_q[4:0] - 5'd1;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            related[s] = valid_q[s] && ((slot_offset[s][4:0] - grid_base) <= 5'd2);
        end
    end

    always_comb begin
        issue_slot = '0;
        for (int s = 15; s >= 0; s--) begin
            if (pending_q[s]) begin
                issue_slot = 4'(s);
            end
        end
        remove_slot = '0;
        for (int s = 15; s >= 0; s--) begin
            if (remove_q[s]) begin
                remove_slot = 4'(s);
            end
        end
    end

    // Binary search over the rank list, from the largest step that the count
    // needs. Each step compares the probe read in the cycle before.
    always_comb begin
        if (count_q >= 5'd8) begin
            first_step = 3'd1;
            first_probe = 4'd7;
        end else if (count_q >= 5'd4) begin
            first_step = 3'd2;
            first_probe = 4'd3;
        end else if (count_q >= 5'd2) begin
            first_step = 3'd3;
            first_probe = 4'd1;
        end else begin
            first_step = 3'd4;
            first_probe = 4'd0;
        end
    end

    assign probe_above = (5'(entry_position_q) < count_q) && entry_above;
    assign low_next = probe_above ? entry_position_q + 4'd1 : low_q;

    // Both possible next probes come from registers, so the compare only
    // picks one of two slots in front of the read port.
    always_comb begin
        case (step_q)
            3'd1: step_add = 4'd3;
            3'd2: step_add = 4'd1;
            default: step_add = 4'd0;
        endcase
    end

    assign probe_low = low_q + step_add;
    assign probe_high = entry_position_q + 4'd1 + step_add;
    assign next_probe = probe_above ? probe_high : probe_low;

    // shared read port; in IDLE it refreshes the top entry
    always_comb begin
        case (state_q)
            IDLE: read_position = head_moves ? 4'd1 : 4'd0;
            RELATE: read_position = full ? 4'd15 : first_probe;
            SEARCH: read_position = (step_q == 3'd0) ? first_probe : next_probe;
            default: read_position = first_probe;
        endcase
        case (state_q)
            SCAN: read_slot = (pending_q != 16'd0) ? issue_slot : rank_q[first_probe];
            MERGE_READ: read_slot = neighbour_slot_q;
            SEARCH: read_slot = (step_q == 3'd0) ? rank_q[first_probe] : probe_above ? rank_q[probe_high] : rank_q[probe_low];
            default: read_slot = rank_q[read_position];
        endcase
    end

    assign read_offset = slot_offset[read_slot];
    assign read_power = slot_power[read_slot];

    // The offset relations of a scanned slot are formed while it is read,
    // from a separate offset port, so the next cycle has only the rank compare
    // and the power bound left.
    assign scan_offset = slot_offset[issue_slot];

    sorter_echo u_echo (
        .entry_offset  (scan_offset),
        .cand_offset   (new_offset_q),
        .neighbour     (scan_neighbour),
        .weak_relate   (scan_weak_relate),
        .weak_shift    (scan_weak_shift),
        .strong_relate (scan_strong_relate),
        .strong_shift  (scan_strong_shift)
    );

    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            neighbour_q <= 1'b0;
            weak_relate_q <= 1'b0;
            weak_shift_q <= '0;
            strong_relate_q <= 1'b0;
            strong_shift_q <= '0;
        end else begin
            neighbour_q <= scan_neighbour;
            weak_relate_q <= scan_weak_relate;
            weak_shift_q <= scan_weak_shift;
            strong_relate_q <= scan_strong_relate;
            strong_shift_q <= scan_strong_shift;
        end
    end

    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            entry_offset_q <= '0;
            entry_power_q <= '0;
            entry_slot_q <= '0;
            entry_position_q <= '0;
            entry_check_q <= 1'b0;
            entry_weakest_q <= 1'b0;
        end else begin
            entry_offset_q <= read_offset;
            entry_power_q <= read_power;
            entry_slot_q <= read_slot;
            entry_position_q <= read_position;
            entry_check_q <= (state_q == SCAN) && (pending_q != 16'd0);
            entry_weakest_q <= (state_q == RELATE) && full;
        end
    end

    // rank and power bound of the entry read in the cycle before
    sorter_rank u_rank (
        .a_offset (entry_offset_q),
        .a_power  (entry_power_q),
        .b_offset (new_offset_q),
        .b_power  (new_power_q),
        .a_above  (entry_above)
    );

    assign entry_left = (entry_offset_q < new_offset_q);
    assign strong_power = entry_above ? entry_power_q : new_power_q;
    assign weak_power = entry_above ? new_power_q : entry_power_q;
    assign bound = entry_above ? strong_shift_q : weak_shift_q;
    assign echo = (entry_above ? strong_relate_q : weak_relate_q) && (weak_power <= (strong_power >> bound));

    // outcome of the scan, including the entry compared in its last cycle
    assign last_neighbour = neighbour_found_q || (entry_check_q && neighbour_q && !merged_q);
    assign last_drop = weakest_q || dropped_q || (entry_check_q && !neighbour_q && echo && entry_above);
    assign last_remove = (remove_q != 16'd0) || (entry_check_q && !neighbour_q && echo && !entry_above);

    // rank position of a slot, for removal and the neighbour order
    always_comb begin
        case (state_q)
            SCAN: find_slot = entry_slot_q;
            MERGE: find_slot = neighbour_slot_q;
            REMOVE: find_slot = remove_slot;
            default: find_slot = idle_finish ? zero_slot_q : rank_q[0];
        endcase
        find_position = '0;
        for (int j = 0; j < 16; j++) begin
            find_hit[j] = (rank_q[j] == find_slot);
            if (find_hit[j]) begin
                find_position = 4'(j);
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            shift_mask[j] = |(find_hit & (16'hFFFF >> (15 - j)));
        end
    end

    assign remove_now = boundary_drop || idle_pop || (state_q == MERGE) || (state_q == REMOVE);
    assign insert_now = (state_q == SEARCH) && (step_q == 3'd4);
    assign last_position = full ? 4'd15 : count_q[3:0];
    assign free_slot = rank_q[last_position];

    // rank list and occupancy
    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int j = 0; j < 16; j++) begin
                rank_q[j] <= 4'(j);
            end
            valid_q <= '0;
            count_q <= '0;
            zero_valid_q <= 1'b0;
            zero_slot_q <= '0;
            zero_power_q <= '0;
        end else if (clear) begin
            valid_q <= '0;
            count_q <= '0;
            zero_valid_q <= 1'b0;
        end else if (remove_now) begin
            // The removed slot moves to the end, so the list stays a
            // permutation and the free slots follow the entries.
            for (int j = 0; j < 15; j++) begin
                if (shift_mask[j]) begin
                    rank_q[j] <= rank_q[j + 1];
                end
            end
            rank_q[15] <= find_slot;
            valid_q[find_slot] <= 1'b0;
            count_q <= count_q - 5'd1;
            if (find_slot == zero_slot_q) begin
                zero_valid_q <= 1'b0;
            end
        end else if (insert_now) begin
            // On a full list the weakest slot is reused, which drops it.
            for (int j = 1; j < 16; j++) begin
                if ((4'(j) > low_next) && (4'(j) <= last_position)) begin
                    rank_q[j] <= rank_q[j - 1];
                end
            end
            rank_q[low_next] <= free_slot;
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
            before_valid_q <= 1'b0;
            before_power_q <= '0;
            new_offset_q <= '0;
            new_power_q <= '0;
            merged_q <= 1'b0;
            pending_q <= '0;
            remove_q <= '0;
            neighbour_found_q <= 1'b0;
            neighbour_slot_q <= '0;
            neighbour_position_q <= '0;
            dropped_q <= 1'b0;
            weakest_q <= 1'b0;
            step_q <= '0;
            low_q <= '0;
        end else if (clear) begin
            state_q <= IDLE;
            before_valid_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (idle_take) begin
                        // Offset -1 only records the power before the step.
                        if (cand_offset[12]) begin
                            before_valid_q <= 1'b1;
                            before_power_q <= cand_power;
                        end else begin
                            new_offset_q <= cand_offset[11:0];
                            new_power_q <= cand_power;
                            merged_q <= 1'b0;
                            state_q <= RELATE;
                        end
                    end
                end
                RELATE: begin
                    pending_q <= related;
                    remove_q <= '0;
                    neighbour_found_q <= 1'b0;
                    dropped_q <= 1'b0;
                    weakest_q <= 1'b0;
                    low_q <= '0;
                    step_q <= first_step;
                    if (related != 16'd0) begin
                        state_q <= SCAN;
                    end else if (full) begin
                        state_q <= WEAKEST;
                    end else begin
                        state_q <= SEARCH;
                    end
                end
                WEAKEST: begin
                    if (entry_above) begin
                        state_q <= IDLE;
                    end else begin
                        state_q <= SEARCH;
                    end
                end
                SCAN: begin
                    if (entry_weakest_q) begin
                        weakest_q <= entry_above;
                    end
                    if (entry_check_q) begin
                        if (neighbour_q) begin
                            if (!merged_q && (!neighbour_found_q || (find_position < neighbour_position_q))) begin
                                neighbour_found_q <= 1'b1;
                                neighbour_slot_q <= entry_slot_q;
                                neighbour_position_q <= find_position;
                            end
                        end else if (echo) begin
                            if (entry_above) begin
                                dropped_q <= 1'b1;
                            end else begin
                                remove_q[entry_slot_q] <= 1'b1;
                            end
                        end
                    end
                    step_q <= first_step;
                    if (pending_q != 16'd0) begin
                        pending_q[issue_slot] <= 1'b0;
                    end else if (last_neighbour) begin
                        state_q <= MERGE_READ;
                    end else if (last_drop) begin
                        state_q <= IDLE;
                    end else if (last_remove) begin
                        state_q <= REMOVE;
                    end else begin
                        state_q <= SEARCH;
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
                REMOVE: begin
                    remove_q[remove_slot] <= 1'b0;
                    step_q <= 3'd0;
                    if ((remove_q & ~(16'd1 << remove_slot)) == 16'd0) begin
                        state_q <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (step_q == 3'd0) begin
                        step_q <= first_step;
                    end else begin
                        step_q <= step_q + 3'd1;
                        low_q <= low_next;
                    end
                    if (step_q == 3'd4) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Registered top entry. It follows the read port in every cycle and is
    // valid from the second IDLE cycle, when the port has read the head.
    always_ff @(posedge gclk_sorter or negedge rst_core_n) begin
        if (!rst_core_n) begin
            top_offset_q <= '0;
            top_power_q <= '0;
            top_fresh_q <= 1'b0;
        end else begin
            top_fresh_q <= (state_q == IDLE) && !cand_valid && !clear;
            top_offset_q <= read_offset;
            top_power_q <= read_power;
        end
    end

    assign cand_ready = (state_q == IDLE);
    assign count = count_q;
    assign top_valid = (state_q == IDLE) && top_fresh_q && (count_q != 5'd0);
    assign top_offset = {1'b0, top_offset_q};
    assign top_power = top_power_q;
    assign en_sorter = clear || cand_valid || finish || pop || (state_q != IDLE);

endmodule
