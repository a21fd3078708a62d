// Despread lane
//
// The lane fetches one burst's words on its bank slot, one word (two chips) a
// cycle, and sums the 16 chips of every symbol. The 16 preamble sums give the
// channel estimate, and each data symbol is decided against it by one
// time-shared radix-4 multiplier while the next symbol is being summed. After
// the last symbol the same multiplier scales the summed amplitude by 205/2^18,
// which is the estimate the canceller regenerates the burst with.
module lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [12:0] start_sample,
    output logic        lane_rd_valid,
    output logic [11:0] lane_rd_addr,
    input  logic        lane_rd_grant,
    input  logic [63:0] lane_rd_data,
    input  logic        lane_rd_data_valid,
    output logic        done,
    output logic        crc_ok,
    output logic [47:0] payload,
    output logic [15:0] crc_field,
    output logic [15:0] h_i,
    output logic [15:0] h_q,
    output logic [79:0] signs
);

    localparam logic [15:0] CODE = 16'h0EA4;
    localparam logic [15:0] PREAMBLE = 16'h2983;
    localparam logic [15:0] CRC_POLY = 16'h1021;
    localparam logic [9:0]  LAST_WORD = 10'd639;
    localparam logic [19:0] CODE_NEGATIVES = 20'd6;

    // Word requests
    logic       odd_half;
    logic [9:0] request_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_half <= 1'b0;
            lane_rd_valid <= 1'b0;
            lane_rd_addr <= '0;
            request_count <= '0;
        end else if (start) begin
            odd_half <= start_sample[1];
            lane_rd_valid <= 1'b1;
            lane_rd_addr <= {start_sample[12:2], start_sample[0]};
            request_count <= {10{start_sample[1]}};
        end else if (lane_rd_valid && lane_rd_grant) begin
            lane_rd_addr <= lane_rd_addr + 12'd2;
            request_count <= request_count + 10'd1;
            if (request_count == LAST_WORD) begin
                lane_rd_valid <= 1'b0;
            end
        end
    end

    // Chip position of each word half
    // When the burst starts in the second half of a word, the word count
    // starts at -1, so the first word's unused half falls on a symbol that
    // does not exist and the last word's unused half is never summed.
    logic [9:0]  word_count;
    logic [6:0]  symbol;
    logic        symbol_end;
    logic        split;
    logic [3:0]  chip_first;
    logic [3:0]  chip_second;
    logic        flip_first;
    logic        flip_second;

    assign symbol = word_count[9:3];
    assign symbol_end = (word_count[2:0] == 3'd7);
    assign split = odd_half && symbol_end;

    // Code chips of the next word, registered ahead of the sums
    assign chip_first = start ? {{3{start_sample[1]}}, start_sample[1]} : {word_count[2:0] + 3'd1, odd_half};
    assign chip_second = chip_first + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flip_first <= 1'b0;
            flip_second <= 1'b0;
        end else if (start || lane_rd_data_valid) begin
            flip_first <= CODE[~chip_first];
            flip_second <= CODE[~chip_second];
        end
    end

    // Symbol sums
    // Negated chips are added as one's complement. The six missing ones of a
    // symbol are preloaded into the sum, or added with the symbol's last chip
    // when the symbol starts in the middle of a word.
    logic [19:0] first_i;
    logic [19:0] first_q;
    logic [19:0] second_i;
    logic [19:0] second_q;
    logic [19:0] sum_i;
    logic [19:0] sum_q;
    logic [19:0] symbol_i;
    logic [19:0] symbol_q;
    logic [19:0] held_i;
    logic [19:0] held_q;
    logic [6:0]  held_symbol;
    logic        hold_load;
    logic        post_active;
    logic [2:0]  post_count;

    assign first_i = {{4{lane_rd_data[15]}}, lane_rd_data[15:0]} ^ {20{flip_first}};
    assign first_q = {{4{lane_rd_data[31]}}, lane_rd_data[31:16]} ^ {20{flip_first}};
    assign second_i = {{4{lane_rd_data[47]}}, lane_rd_data[47:32]} ^ {20{flip_second}};
    assign second_q = {{4{lane_rd_data[63]}}, lane_rd_data[63:48]} ^ {20{flip_second}};
    assign sum_i = symbol_i + first_i + (split ? CODE_NEGATIVES : second_i);
    assign sum_q = symbol_q + first_q + (split ? CODE_NEGATIVES : second_q);
    assign hold_load = lane_rd_data_valid && symbol_end && symbol != 7'd127;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
            symbol_i <= '0;
            symbol_q <= '0;
        end else if (start) begin
            word_count <= {10{start_sample[1]}};
            symbol_i <= CODE_NEGATIVES;
            symbol_q <= CODE_NEGATIVES;
        end else if (lane_rd_data_valid) begin
            word_count <= word_count + 10'd1;
            if (!symbol_end) begin
                symbol_i <= sum_i;
                symbol_q <= sum_q;
            end else if (odd_half) begin
                symbol_i <= second_i;
                symbol_q <= second_q;
            end else begin
                symbol_i <= CODE_NEGATIVES;
                symbol_q <= CODE_NEGATIVES;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= '0;
            held_q <= '0;
            held_symbol <= '0;
        end else if (hold_load) begin
            held_i <= sum_i;
            held_q <= sum_q;
            held_symbol <= symbol;
        end
    end

    // Symbol sequencing
    // A data symbol takes six multiply steps and one decision cycle, a
    // preamble symbol only the accumulation cycle, and a new symbol cannot
    // be held earlier than eight cycles after the previous one.
    logic        preamble_symbol;
    logic        accumulate;
    logic        data_step;
    logic        negative;
    logic        final_active;
    logic        final_part;
    logic [2:0]  final_step;
    logic        final_high;
    logic        final_low_step;
    logic        final_high_step;

    assign preamble_symbol = (held_symbol[6:4] == 3'd0);
    assign accumulate = post_active && (preamble_symbol || post_count == 3'd6);
    assign data_step = post_active && !preamble_symbol && post_count != 3'd6;
    assign final_low_step = final_active && !final_high && final_step != 3'd5;
    assign final_high_step = final_active && final_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_active <= 1'b0;
            post_count <= '0;
        end else if (start) begin
            post_active <= 1'b0;
            post_count <= '0;
        end else if (hold_load) begin
            post_active <= 1'b1;
            post_count <= '0;
        end else if (accumulate) begin
            post_active <= 1'b0;
        end else if (post_active) begin
            post_count <= post_count + 3'd1;
        end
    end

    // Booth digits of the channel estimate
    // The next digit is decoded a cycle ahead, so the digit select stays out
    // of the accumulator loop.
    logic [11:0] estimate_i;
    logic [11:0] estimate_q;
    logic [12:0] booth_i;
    logic [12:0] booth_q;
    logic [2:0]  digit_index;
    logic [2:0]  digit_i;
    logic [2:0]  digit_q;
    logic        one_i;
    logic        one_q;
    logic        two_i;
    logic        two_q;
    logic        minus_i;
    logic        minus_q;

    assign booth_i = {estimate_i, 1'b0};
    assign booth_q = {estimate_q, 1'b0};
    assign digit_index = hold_load ? 3'd0 : post_count + 3'd1;

    always_comb begin
        case (digit_index)
            3'd0: begin
                digit_i = booth_i[2:0];
                digit_q = booth_q[2:0];
            end
            3'd1: begin
                digit_i = booth_i[4:2];
                digit_q = booth_q[4:2];
            end
            3'd2: begin
                digit_i = booth_i[6:4];
                digit_q = booth_q[6:4];
            end
            3'd3: begin
                digit_i = booth_i[8:6];
                digit_q = booth_q[8:6];
            end
            3'd4: begin
                digit_i = booth_i[10:8];
                digit_q = booth_q[10:8];
            end
            default: begin
                digit_i = booth_i[12:10];
                digit_q = booth_q[12:10];
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            one_i <= 1'b0;
            two_i <= 1'b0;
            minus_i <= 1'b0;
            one_q <= 1'b0;
            two_q <= 1'b0;
            minus_q <= 1'b0;
        end else if (hold_load || data_step) begin
            one_i <= digit_i[1] ^ digit_i[0];
            two_i <= (digit_i == 3'b011) || (digit_i == 3'b100);
            minus_i <= digit_i[2];
            one_q <= digit_q[1] ^ digit_q[0];
            two_q <= (digit_q == 3'b011) || (digit_q == 3'b100);
            minus_q <= digit_q[2];
        end else if (accumulate) begin
            one_i <= 1'b0;
            two_i <= 1'b0;
            minus_i <= 1'b0;
            one_q <= 1'b0;
            two_q <= 1'b0;
            minus_q <= 1'b0;
        end
    end

    // Shared multiplier
    // Each step adds one radix-4 digit's partial products and shifts right
    // by two. The floor of every shift nests, so after the last digit the
    // register holds floor(D / 4^6) for a decision and floor(205 A / 4^5)
    // for the amplitude, exactly. A decision fits in the low 20 bits and
    // takes one cycle a step. An amplitude step takes two, the low 20 bits
    // and then the top 8 with the registered carry, to keep the carry chain
    // at 20 bits.
    logic [26:0] amplitude_i;
    logic [26:0] amplitude_q;
    logic [15:0] scaled_i;
    logic [15:0] scaled_q;
    logic        amplitude_on_i;
    logic        amplitude_on_q;
    logic        minus_a;
    logic [27:0] term_a;
    logic [19:0] term_b;
    logic [27:0] operand_a;
    logic [19:0] operand_b;
    logic        mac_first;
    logic [19:0] base_low;
    logic [7:0]  base_high;
    logic        low_carry;
    logic [17:0] low_kept;
    logic [1:0]  fraction_unused;
    logic [7:0]  sum_high;
    logic        high_carry;
    logic [25:0] mac;

    assign scaled_i = held_i[19:4];
    assign scaled_q = held_q[19:4];
    assign amplitude_on_i = final_active && !final_part;
    assign amplitude_on_q = final_active && final_part;

    // 205 = 1 - 4 + 16 - 64 + 256, so the amplitude digits alternate in sign
    assign minus_a = minus_i || (final_active && final_step[0]);

    assign term_a = ({{12{scaled_i[15]}}, scaled_i} & {28{one_i}})
                  | ({{11{scaled_i[15]}}, scaled_i, 1'b0} & {28{two_i}})
                  | ({amplitude_i[26], amplitude_i} & {28{amplitude_on_i}})
                  | ({amplitude_q[26], amplitude_q} & {28{amplitude_on_q}});
    assign term_b = ({{4{scaled_q[15]}}, scaled_q} & {20{one_q}})
                  | ({{3{scaled_q[15]}}, scaled_q, 1'b0} & {20{two_q}});
    assign operand_a = term_a ^ {28{minus_a}};
    assign operand_b = term_b ^ {20{minus_q}};

    assign mac_first = final_active ? (final_step == 3'd0) : (post_count == 3'd0);
    assign base_low = mac_first ? 20'd0 : mac[19:0];
    assign base_high = mac_first ? 8'd0 : {mac[25], mac[25], mac[25:20]};
    assign {low_carry, low_kept, fraction_unused} = {1'b0, base_low} + {1'b0, operand_a[19:0]} + {1'b0, operand_b}
                   + {20'd0, minus_a} + {20'd0, minus_q};
    assign sum_high = base_high + operand_a[27:20] + {7'd0, high_carry};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac <= '0;
            high_carry <= 1'b0;
        end else if (data_step) begin
            mac <= {{8{low_kept[17]}}, low_kept};
        end else if (final_low_step) begin
            mac[17:0] <= low_kept;
            high_carry <= low_carry;
        end else if (final_high_step) begin
            mac[25:18] <= sum_high;
        end
    end

    // Amplitude accumulation
    // The sign of each term is registered ahead: the preamble sign when the
    // symbol is held, the decision with the last multiply step.
    logic [26:0] added_i;
    logic [26:0] added_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negative <= 1'b0;
        end else if (hold_load) begin
            negative <= PREAMBLE[~symbol[3:0]];
        end else if (data_step && post_count == 3'd5) begin
            negative <= low_kept[17];
        end
    end

    assign added_i = amplitude_i + ({{7{held_i[19]}}, held_i} ^ {27{negative}}) + {26'd0, negative};
    assign added_q = amplitude_q + ({{7{held_q[19]}}, held_q} ^ {27{negative}}) + {26'd0, negative};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_i <= '0;
            amplitude_q <= '0;
            estimate_i <= '0;
            estimate_q <= '0;
        end else if (start) begin
            amplitude_i <= '0;
            amplitude_q <= '0;
        end else if (accumulate) begin
            amplitude_i <= added_i;
            amplitude_q <= added_q;
            if (held_symbol == 7'd15) begin
                estimate_i <= added_i[23:12];
                estimate_q <= added_q[23:12];
            end
        end
    end

    // Decisions and CRC
    logic [63:0] bits;
    logic [15:0] crc;
    logic [15:0] crc_next;

    assign crc_next = {crc[14:0], 1'b0} ^ ({16{crc[15] ^ negative}} & CRC_POLY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bits <= '0;
            crc <= '1;
        end else if (start) begin
            crc <= '1;
        end else if (accumulate && !preamble_symbol) begin
            bits <= {negative, bits[63:1]};
            if (!held_symbol[6]) begin
                crc <= crc_next;
            end
        end
    end

    // Amplitude scaling and results
    logic [15:0] saturated;

    assign saturated = (mac[25:23] == 3'b000 || mac[25:23] == 3'b111) ? mac[23:8] : {mac[25], {15{~mac[25]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_active <= 1'b0;
            final_part <= 1'b0;
            final_step <= '0;
            final_high <= 1'b0;
            h_i <= '0;
            h_q <= '0;
            crc_ok <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                final_active <= 1'b0;
                crc_ok <= 1'b0;
            end else if (accumulate && held_symbol == 7'd79) begin
                final_active <= 1'b1;
                final_part <= 1'b0;
                final_step <= '0;
                final_high <= 1'b0;
            end else if (final_active) begin
                if (final_part && final_step == 3'd0 && !final_high) begin
                    h_i <= saturated;
                end
                if (final_step == 3'd5) begin
                    final_active <= 1'b0;
                    h_q <= saturated;
                    crc_ok <= (crc == crc_field);
                    done <= 1'b1;
                end else if (!final_high) begin
                    final_high <= 1'b1;
                end else begin
                    final_high <= 1'b0;
                    if (!final_part && final_step == 3'd4) begin
                        final_part <= 1'b1;
                        final_step <= '0;
                    end else begin
                        final_step <= final_step + 3'd1;
                    end
                end
            end
        end
    end

    // Bit order of the outputs
    for (genvar n = 0; n < 16; n++) begin : g_preamble_sign
        assign signs[n] = PREAMBLE[15 - n];
    end

    assign signs[79:16] = bits;

    for (genvar n = 0; n < 48; n++) begin : g_payload
        assign payload[47 - n] = bits[n];
    end

    for (genvar n = 0; n < 16; n++) begin : g_crc_field
        assign crc_field[15 - n] = bits[48 + n];
    end

endmodule
