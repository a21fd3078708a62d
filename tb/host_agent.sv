`timescale 1ns/1ps

// Host end of the byte link: credits both ways, packet bytes out, words and items in
module host_agent (
    input  logic       host_clk,
    input  logic       host_rst_n,
    input  logic       core_rst_n,
    input  logic       in_credit,
    output logic       in_valid,
    output logic [7:0] in_data,
    input  logic       out_valid,
    input  logic [7:0] out_data,
    output logic       out_credit
);

    localparam int INPUT_BUFFER = 8;
    localparam int OUTPUT_CREDIT_MAX = 255;

    // judged only once the first reset has acted
    bit          active = 1'b0;

    // input direction
    int          in_credits = 0;
    byte         send_queue [$];
    bit          uncredited_pending = 1'b0;
    byte         uncredited_byte = 8'h00;
    int          bytes_sent = 0;

    // output direction
    int          out_outstanding = 0;
    bit          grant_on = 1'b1;
    int          grant_budget = -1;
    int          grant_window = 16;
    int          holdoff = 0;
    bit          phantom_credit = 1'b0;
    int          bytes_received = 0;
    int          credit_before = 0;

    // credit trace after a host reset
    int          cycles_since_rise = 0;
    int          credit_cycles [$];

    // assembly
    logic [31:0] word = 32'h0;
    int          word_bytes = 0;
    logic [31:0] item_words [4];
    int          item_count = 0;
    int          item_length = 0;
    int          serial = 0;
    logic [127:0] messages [$];
    int           message_serials [$];
    logic [63:0]  answers [$];
    int           answer_serials [$];
    int          items_cut = 0;
    int          bytes_ignored = 0;
    int          host_resets = 0;
    int          core_window = 0;
    realtime     core_fall = 0.0;

    initial begin
        in_valid = 1'b0;
        in_data = 8'h00;
        out_credit = 1'b0;
        foreach (item_words[i]) item_words[i] = 32'h0;
    end

    task automatic fail(input string text);
        $display("BENCH FAIL host link at %0.1f ns: %s", $realtime, text);
        $finish;
    endtask

    task automatic send(input byte bytes [$]);
        foreach (bytes[i]) send_queue.push_back(bytes[i]);
    endtask

    task automatic send_uncredited(input byte value);
        uncredited_byte = value;
        uncredited_pending = 1'b1;
    endtask

    function automatic bit idle();
        return send_queue.size() == 0 && !uncredited_pending && word_bytes == 0 && item_count == 0;
    endfunction

    function automatic void drop_partial();
        if (word_bytes != 0 || item_count != 0) items_cut++;
        word_bytes = 0;
        item_count = 0;
    endfunction

    function automatic void take_byte(input logic [7:0] value);
        word = {word[23:0], value};
        word_bytes++;
        bytes_received++;
        if (word_bytes < 4) return;
        word_bytes = 0;
        if (item_count == 0) begin
            case (word[31:28])
                4'h1: item_length = 4;
                4'h2: item_length = 2;
                default: begin
                    $display("BENCH FAIL host link at %0.1f ns: word %08h starts neither a message nor an answer",
                             $realtime, word);
                    $finish;
                end
            endcase
        end
        item_words[item_count] = word;
        item_count++;
        if (item_count < item_length) return;
        item_count = 0;
        if (item_length == 4) begin
            messages.push_back({item_words[0], item_words[1], item_words[2], item_words[3]});
            message_serials.push_back(serial);
        end else begin
            answers.push_back({item_words[0], item_words[1]});
            answer_serials.push_back(serial);
        end
        serial++;
    endfunction

    // The old output may run on for three host cycles after core_rst_n falls.
    // Those bytes and the item in progress are discarded.
    always @(negedge core_rst_n) begin
        if (active) begin
            core_window = 3;
            core_fall = $realtime;
            drop_partial();
        end
    end

    always @(negedge host_rst_n) begin
        in_valid = 1'b0;
        out_credit = 1'b0;
        in_credits = 0;
        out_outstanding = 0;
        send_queue.delete();
        uncredited_pending = 1'b0;
        if (active) begin
            drop_partial();
            host_resets++;
        end
    end

    // Inputs change 8 ns after the rising edge and outputs are sampled 30 ns
    // after it, inside the pin budgets of 16 ns.
    always @(posedge host_clk) begin
        realtime edge_time;
        edge_time = $realtime;
        #8;
        if (!host_rst_n) begin
            in_valid = 1'b0;
            out_credit = 1'b0;
            cycles_since_rise = 0;
            credit_cycles.delete();
            holdoff = 16;
        end else begin
            cycles_since_rise++;
            in_valid = 1'b0;
            if (uncredited_pending) begin
                in_valid = 1'b1;
                in_data = uncredited_byte;
                uncredited_pending = 1'b0;
            end else if (active && send_queue.size() != 0 && in_credits > 0) begin
                in_valid = 1'b1;
                in_data = send_queue.pop_front();
                in_credits--;
                bytes_sent++;
            end
            out_credit = 1'b0;
            if (phantom_credit) begin
                out_credit = 1'b1;
                phantom_credit = 1'b0;
            end else if (holdoff > 0) begin
                holdoff--;
            end else if (active && grant_on && grant_budget != 0 && out_outstanding < grant_window) begin
                out_credit = 1'b1;
                out_outstanding++;
                if (grant_budget > 0) grant_budget--;
            end
        end

        #22;
        if (host_rst_n && active) begin
            if (in_credit) begin
                in_credits++;
                if (cycles_since_rise <= 24) credit_cycles.push_back(cycles_since_rise);
                if (in_credits > INPUT_BUFFER)
                    fail($sformatf("the chip granted %0d input credits, more than its %0d-byte buffer",
                                   in_credits, INPUT_BUFFER));
            end
            if (out_valid) begin
                if (out_outstanding == 0) fail($sformatf("byte %02h sent without an output credit", out_data));
                out_outstanding--;
                if (core_window > 0 && edge_time > core_fall) begin
                    bytes_ignored++;
                    bytes_received++;
                end else begin
                    take_byte(out_data);
                end
            end else if (core_rst_n && core_window == 0 && credit_before >= 3 && (word_bytes != 0 || item_count != 0)) begin
                // An item streams once begun. The chip counts a grant two
                // cycles after it, so three outstanding leave it one credit.
                fail($sformatf("no byte in the middle of %s although the chip held output credit",
                               item_length == 4 ? "a message" : "an answer"));
            end
            if (core_window > 0 && edge_time > core_fall) begin
                core_window--;
                if (core_window == 0) drop_partial();
            end
        end
        if (out_outstanding > OUTPUT_CREDIT_MAX) fail("more output credits outstanding than the chip counts");
        credit_before = host_rst_n ? out_outstanding : 0;
    end

endmodule
