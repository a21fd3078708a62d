`timescale 1ns/1ps

// Kinsale-SIC chip testbench
module kinsale_tb;

    localparam real ADC_PERIOD = 130.2;
    localparam real HOST_PERIOD = 40.0;
    localparam real CORE_RESET_NS = 100.0;
    localparam real ADC_RESET_NS = 1100.0;
    localparam real HOST_RESET_NS = 330.0;

    localparam int STEP = 4096;
    localparam int GROUPS_FROM = 6656;
    localparam int STEP_DEADLINE = 8192;
    localparam int DETECTION_FROM = 4608;
    localparam int LINK_SLACK = 64;
    localparam int BIST_CYCLES = 92160;

    localparam logic [7:0] WRITE = 8'h57;
    localparam logic [7:0] READ = 8'h52;

    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] DET_SHIFT = 8'h02;
    localparam logic [7:0] DET_THRESHOLD = 8'h03;
    localparam logic [7:0] STATUS = 8'h04;
    localparam logic [7:0] PACKETS_OK = 8'h05;
    localparam logic [7:0] CRC_FAIL = 8'h06;
    localparam logic [7:0] MSG_DROPPED = 8'h07;
    localparam logic [7:0] DEADLINE_MISS = 8'h08;
    localparam logic [7:0] LANES = 8'h09;

    localparam logic [31:0] CHIP_ID = 32'h4B530001;
    localparam logic [31:0] CONTROL_RESET = 32'h00000002;
    localparam logic [31:0] DET_SHIFT_RESET = 32'h00000005;
    localparam logic [31:0] DET_THRESHOLD_RESET = 32'h00004000;

    localparam logic [7:0] UNKNOWN_ADDRESSES [7] = '{8'h0A, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};
    localparam logic [7:0] BAD_COMMANDS [6] = '{8'h00, 8'h41, 8'h53, 8'h56, 8'hA5, 8'hFF};
    localparam logic [7:0] SLOW_BYTES [5] = '{DET_THRESHOLD, 8'h00, 8'h00, 8'h40, 8'h00};

    // run selection
    string test = "workload";
    string cases = "tests/cases";
    int    seed = 1;
    real   core_period = 8.68;

    // clocks, with start phases that line up with nothing
    logic core_clk = 1'b0;
    logic adc_clk = 1'b0;
    logic host_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #3.1;
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #17.3;
        forever begin
            host_clk = 1'b1;
            #(HOST_PERIOD / 2.0);
            host_clk = 1'b0;
            #(HOST_PERIOD / 2.0);
        end
    end

    initial begin
        #51.7;
        forever begin
            adc_clk = 1'b1;
            #(ADC_PERIOD / 2.0);
            adc_clk = 1'b0;
            #(ADC_PERIOD / 2.0);
        end
    end

    // pads
    logic       core_rst_n = 1'b0;
    logic       adc_rst_n = 1'b0;
    logic       host_rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       bist_mode = 1'b0;
    wire  [9:0] adc_i;
    wire  [9:0] adc_q;
    wire  [7:0] host_in_data;
    wire        host_in_valid;
    wire        host_in_credit;
    wire  [7:0] host_out_data;
    wire        host_out_valid;
    wire        host_out_credit;
    wire        bist_done;
    wire        bist_fail;

    kinsale_chip dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .adc_clk         (adc_clk),
        .adc_i           (adc_i),
        .test_mode       (test_mode),
        .adc_q           (adc_q),
        .adc_rst_n       (adc_rst_n),
        .scan_en         (scan_en),
        .bist_mode       (bist_mode),
        .host_clk        (host_clk),
        .host_rst_n      (host_rst_n),
        .host_in_data    (host_in_data),
        .host_in_valid   (host_in_valid),
        .host_out_credit (host_out_credit),
        .host_in_credit  (host_in_credit),
        .host_out_data   (host_out_data),
        .host_out_valid  (host_out_valid),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    adc_source u_adc (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q)
    );

    host_agent u_host (
        .host_clk   (host_clk),
        .host_rst_n (host_rst_n),
        .core_rst_n (core_rst_n),
        .in_credit  (host_in_credit),
        .in_valid   (host_in_valid),
        .in_data    (host_in_data),
        .out_valid  (host_out_valid),
        .out_data   (host_out_data),
        .out_credit (host_out_credit)
    );

    // ------------------------------------------------------------------
    // verdicts

    realtime first_core_release = 0.0;
    realtime run_deadline = 5.0e6;

    event never;
    bit   keep_going = 1'b0;
    bit   trace = 1'b0;
    int   failures = 0;

    // +keep_going reports every failure of a run and still fails it
    task automatic fail(input string text);
        $display("BENCH FAIL %s: %s (at %0.1f ns, sample %0d)", test, text, $realtime, u_adc.index);
        failures++;
        if (keep_going && failures < 50) return;
        $finish;
        @(never);
    endtask

    task automatic note(input string text);
        $display("note: %s", text);
    endtask

    initial begin
        forever begin
            #10000;
            if ($realtime > run_deadline) fail("watchdog: the run did not finish in its time");
        end
    end

    // bist_done and bist_fail stay low outside BIST mode
    bit bist_watch = 1'b0;
    always @(negedge core_clk) begin
        if (bist_watch && !bist_mode && (bist_done || bist_fail))
            fail($sformatf("bist_done=%0b bist_fail=%0b while bist_mode is 0", bist_done, bist_fail));
    end

    // ------------------------------------------------------------------
    // cases

    localparam int MAX_WORDS = 4096;

    string       case_name = "";
    int          case_steps = 0;
    int          case_measure_from = 0;
    int          case_lanes = 0;
    int          case_crc_fail = -1;
    int          case_det_shift = 5;
    int          case_det_threshold = 32'h4000;
    int          case_control = 3;
    logic [127:0] expected [$];

    function automatic string trimmed(input string text);
        int first;
        int last;
        first = 0;
        last = text.len() - 1;
        while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t" || text.getc(first) == "/"
                                 || text.getc(first) == "#"))
            first++;
        while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t" || text.getc(last) == "\n"
                                 || text.getc(last) == "\r"))
            last--;
        if (last < first) return "";
        return text.substr(first, last);
    endfunction

    function automatic int number_of(input string text);
        int value;
        value = 0;
        text = trimmed(text);
        if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
            void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
        else
            void'($sscanf(text, "%d", value));
        return value;
    endfunction

    task automatic read_header(input string path);
        int    file;
        string line;
        string key;
        string value;
        int    split;
        file = $fopen(path, "r");
        if (file == 0) fail({"cannot open ", path});
        while ($fgets(line, file) != 0) begin
            line = trimmed(line);
            split = -1;
            for (int i = 0; i < line.len(); i++) begin
                if (split < 0 && (line.getc(i) == ":" || line.getc(i) == "=")) split = i;
            end
            if (split <= 0) continue;
            key = trimmed(line.substr(0, split - 1));
            key = key.tolower();
            value = line.substr(split + 1, line.len() - 1);
            if (key == "steps") case_steps = number_of(value);
            else if (key == "measure_from" || key == "measured_from") case_measure_from = number_of(value);
            else if (key == "lanes") case_lanes = number_of(value);
            else if (key == "crc_fail") case_crc_fail = number_of(value);
            else if (key == "det_shift") case_det_shift = number_of(value);
            else if (key == "det_threshold") case_det_threshold = number_of(value);
            else if (key == "control") case_control = number_of(value);
        end
        $fclose(file);
    endtask

    task automatic load_case(input string name);
        logic [32:0] words [0:MAX_WORDS-1];
        int          count;
        string       samples_path;
        string       expected_path;
        case_name = name;
        case_steps = 0;
        case_measure_from = 0;
        case_lanes = 0;
        case_crc_fail = -1;
        case_det_shift = 5;
        case_det_threshold = 32'h4000;
        case_control = 3;
        samples_path = {cases, "/", name, ".samples"};
        expected_path = {cases, "/", name, ".expected"};
        u_adc.load(samples_path);
        read_header(expected_path);
        foreach (words[i]) words[i] = 33'h100000000;
        $readmemh(expected_path, words);
        count = 0;
        while (count < MAX_WORDS && !words[count][32]) count++;
        if (count % 4 != 0) fail($sformatf("%s holds %0d words, not whole messages", expected_path, count));
        if (case_steps == 0) case_steps = (u_adc.length - STEP_DEADLINE) / STEP + 1;
        expected.delete();
        for (int i = 0; i < count; i += 4) begin
            logic [127:0] message;
            message = {words[i][31:0], words[i + 1][31:0], words[i + 2][31:0], words[i + 3][31:0]};
            if (message[127:124] != 4'h1) fail($sformatf("%s: word %0d is not a message header", expected_path, i));
            if (int'(message[119:108]) < case_steps) expected.push_back(message);
        end
        note($sformatf("case %s: %0d samples, %0d steps judged, %0d messages", name, u_adc.length, case_steps,
                      expected.size()));
    endtask

    // ------------------------------------------------------------------
    // message checking

    int  expect_position = 0;
    int  judged_steps = 0;
    bit  arrival_check = 1'b1;
    int  delivered [int];
    int  beyond = 0;
    int  lost_group_end = -1;
    bit  gap_allowed = 1'b0;
    int  gap_start = -1;
    int  gap_length = 0;
    int  groups_lost = 0;
    int  message_serial [$];

    function automatic int step_of(input logic [127:0] message);
        return int'(message[119:108]);
    endfunction

    function automatic string describe(input logic [127:0] message);
        return $sformatf("step %0d offset %0d round %0d lane %0d payload %012h crc %04h power %0d",
                         message[119:108], message[107:96], message[123], message[122:120], message[95:48],
                         message[47:32], message[23:0]);
    endfunction

    function automatic int group_end(input int position);
        int last;
        last = position;
        while (last + 1 < expected.size() && step_of(expected[last + 1]) == step_of(expected[position])
               && expected[last + 1][123] == expected[position][123]
               && expected[last + 1][122:120] > expected[last][122:120])
            last++;
        return last + 1;
    endfunction

    task automatic start_timeline(input int steps);
        while (expected.size() != 0 && step_of(expected[expected.size() - 1]) >= steps) void'(expected.pop_back());
        expect_position = 0;
        judged_steps = steps;
        delivered.delete();
        lost_group_end = -1;
        gap_start = -1;
        gap_length = 0;
        message_serial.delete();
    endtask

    task automatic accept(input logic [127:0] message, input int serial);
        int step;
        int now;
        step = step_of(message);
        now = u_adc.index;
        if (now < step * STEP + GROUPS_FROM)
            fail($sformatf("message of step %0d arrived at sample %0d, before its groups may start (%s)", step, now,
                           describe(message)));
        if (arrival_check && now > step * STEP + STEP_DEADLINE + LINK_SLACK)
            fail($sformatf("message of step %0d arrived at sample %0d, after the step deadline (%s)", step, now,
                           describe(message)));
        if (delivered.exists(step)) delivered[step]++;
        else delivered[step] = 1;
        message_serial.push_back(serial);
        expect_position++;
    endtask

    task automatic check_message(input logic [127:0] message, input int serial);
        int step;
        step = step_of(message);
        if (expect_position < expected.size() && message == expected[expect_position]) begin
            accept(message, serial);
            return;
        end

        // host reset: the group whose messages were in the FIFO is lost
        if (lost_group_end > expect_position) begin
            if (lost_group_end < expected.size() && message == expected[lost_group_end]) begin
                note($sformatf("%0d messages of the group in flight lost at the host reset",
                               lost_group_end - expect_position));
                groups_lost++;
                expect_position = lost_group_end;
                lost_group_end = -1;
                accept(message, serial);
                return;
            end
        end

        // full FIFO: one run of dropped messages
        if (gap_allowed && gap_start < 0) begin
            for (int j = expect_position + 1; j < expected.size(); j++) begin
                if (message == expected[j]) begin
                    gap_start = expect_position;
                    gap_length = j - expect_position;
                    expect_position = j;
                    accept(message, serial);
                    return;
                end
            end
        end

        if (step >= judged_steps && (expect_position >= expected.size()
                                     || step > step_of(expected[expect_position]))) begin
            if (u_adc.index < step * STEP + GROUPS_FROM)
                fail($sformatf("message of step %0d arrived at sample %0d, before its groups may start (%s)", step,
                               u_adc.index, describe(message)));
            beyond++;
            return;
        end

        for (int j = 0; j < expected.size(); j++) begin
            if (message == expected[j]) begin
                if (j < expect_position) fail($sformatf("message delivered twice: %s", describe(message)));
                else fail($sformatf("message out of order: got #%0d (%s) where #%0d (%s) was expected", j,
                                    describe(message), expect_position, describe(expected[expect_position])));
                return;
            end
        end
        for (int j = 0; j < expected.size(); j++) begin
            if (message[95:32] == expected[j][95:32]) begin
                fail($sformatf("message fields differ: got %s, expected %s", describe(message), describe(expected[j])));
                return;
            end
        end
        if (expect_position < expected.size())
            fail($sformatf("unexpected message %s (words %032h), next expected %s", describe(message), message,
                           describe(expected[expect_position])));
        else
            fail($sformatf("unexpected message %s (words %032h), none expected", describe(message), message));
    endtask

    task automatic finish_timeline();
        if (expect_position < expected.size()) begin
            for (int j = expect_position; j < expected.size() && j < expect_position + 8; j++)
                $display("missing: %s", describe(expected[j]));
            fail($sformatf("%0d of %0d expected messages did not arrive", expected.size() - expect_position,
                           expected.size()));
        end
    endtask

    // ------------------------------------------------------------------
    // answers

    typedef struct {
        int          id;
        logic [31:0] header;
        logic [31:0] data;
        logic [31:0] mask;
        bit          optional;
    } expectation_t;

    expectation_t pending [$];
    logic [31:0]  answer_data [int];
    int           answer_serial [int];
    bit           answer_lost [int];
    int           request_count = 0;
    int           answers_taken = 0;

    function automatic logic [31:0] header_of(input logic [3:0] status, input logic [7:0] command,
                                              input logic [7:0] address);
        return {4'h2, status, command, address, 8'h00};
    endfunction

    task automatic check_answer(input logic [31:0] header, input logic [31:0] data, input int serial);
        expectation_t head;
        if (trace) note($sformatf("answer %08h %08h", header, data));
        forever begin
            if (pending.size() == 0) begin
                fail($sformatf("answer %08h %08h with no request outstanding", header, data));
                return;
            end
            head = pending[0];
            if (header == head.header && (data & head.mask) == (head.data & head.mask)) begin
                answer_data[head.id] = data;
                answer_serial[head.id] = serial;
                void'(pending.pop_front());
                answers_taken++;
                return;
            end

            // Under +keep_going a wrong answer is dropped and the request keeps its place.
            if (!head.optional) begin
                fail($sformatf("answer %08h %08h, expected %08h %08h (mask %08h)", header, data, head.header,
                               head.data, head.mask));
                return;
            end
            answer_lost[head.id] = 1'b1;
            void'(pending.pop_front());
        end
    endtask

    // at most one packet taken before a host reset still gets its answer
    task automatic forgive_pending(input bit one_may_come);
        if (!one_may_come) begin
            foreach (pending[i]) answer_lost[pending[i].id] = 1'b1;
            pending.delete();
            return;
        end
        foreach (pending[i]) pending[i].optional = 1'b1;
    endtask

    task automatic request(input byte bytes [$], input logic [31:0] header, input logic [31:0] data,
                           input logic [31:0] mask, input bit optional, output int id);
        expectation_t entry;
        if (trace) note($sformatf("request %0d: %0d bytes, answer %08h", request_count, bytes.size(), header));
        id = request_count;
        request_count++;
        entry.id = id;
        entry.header = header;
        entry.data = data;
        entry.mask = mask;
        entry.optional = optional;
        pending.push_back(entry);
        u_host.send(bytes);
    endtask

    task automatic wait_answer(input int id, output logic [31:0] data);
        realtime limit;
        limit = $realtime + 400000.0;
        while (!answer_data.exists(id)) begin
            if (answer_lost.exists(id)) fail($sformatf("request %0d got no answer", id));
            if ($realtime > limit) fail($sformatf("no answer to request %0d within 400 us", id));
            @(posedge host_clk);
        end
        data = answer_data[id];
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        int id;
        request('{READ, address}, header_of(4'h0, READ, address), 32'h0, 32'h0, 1'b0, id);
        wait_answer(id, value);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
        logic [31:0] seen;
        read_register(address, seen);
        if (seen !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, seen, value));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] held);
        int          id;
        logic [31:0] seen;
        request('{WRITE, address, value[31:24], value[23:16], value[15:8], value[7:0]},
                header_of(4'h0, WRITE, address), held, 32'hFFFFFFFF, 1'b0, id);
        wait_answer(id, seen);
    endtask

    // a refused request: status 1 or 2, data 0
    task automatic expect_refusal(input byte bytes [$], input logic [3:0] status, input logic [7:0] command,
                                  input logic [7:0] address);
        int          id;
        logic [31:0] seen;
        request(bytes, header_of(status, command, address), 32'h0, 32'hFFFFFFFF, 1'b0, id);
        wait_answer(id, seen);
    endtask

    // ------------------------------------------------------------------
    // item intake, once per host cycle after the agent has sampled

    always @(posedge host_clk) begin
        #35;
        drain_items();
    end

    task automatic drain_items();
        while (u_host.answers.size() != 0) begin
            logic [63:0] answer;
            answer = u_host.answers.pop_front();
            check_answer(answer[63:32], answer[31:0], u_host.answer_serials.pop_front());
        end
        while (u_host.messages.size() != 0) begin
            logic [127:0] message;
            message = u_host.messages.pop_front();
            check_message(message, u_host.message_serials.pop_front());
        end
    endtask

    // ------------------------------------------------------------------
    // resets

    // keep a pad edge clear of the clock edges that sample it
    task automatic clear_of_edges(input realtime when);
        realtime wait_for;
        wait_for = when - $realtime;
        if (wait_for > 0.0) #(wait_for);
        while (core_clk_near() || adc_clk_near() || host_clk_near()) #0.5;
    endtask

    function automatic bit near(input realtime first, input realtime period);
        realtime phase;
        phase = $realtime - first;
        phase = phase - period * $floor(phase / period);
        return phase < 0.7 || phase > period - 0.7;
    endfunction

    function automatic bit core_clk_near();
        return near(3.1, core_period);
    endfunction

    function automatic bit adc_clk_near();
        return near(51.7, ADC_PERIOD);
    endfunction

    function automatic bit host_clk_near();
        return near(17.3, HOST_PERIOD);
    endfunction

    int credit_checks = 0;
    int sent_at_host_reset = 0;

    // after host_rst_n rises: eight consecutive credits, starting within four cycles
    task automatic check_fresh_credits();
        repeat (20) @(posedge host_clk);
        #36;
        if (u_host.credit_cycles.size() < 8)
            fail($sformatf("%0d input credits granted after the host reset, expected 8", u_host.credit_cycles.size()));
        if (u_host.credit_cycles[0] < 2 || u_host.credit_cycles[0] > 4)
            fail($sformatf("first input credit in cycle %0d after host_rst_n rose, expected within 4",
                           u_host.credit_cycles[0]));
        for (int i = 1; i < 8; i++) begin
            if (u_host.credit_cycles[i] != u_host.credit_cycles[0] + i)
                fail("the eight input credits after the host reset are not in consecutive cycles");
        end
        if (u_host.in_credits != 8 && u_host.bytes_sent == sent_at_host_reset)
            fail($sformatf("%0d input credits held after the host reset, expected 8", u_host.in_credits));
        credit_checks++;
    endtask

    task automatic power_up(input bit bist);
        bist_mode = bist;
        u_host.active = 1'b0;
        #500.3;
        host_rst_n = 1'b1;
        u_host.active = 1'b1;
        sent_at_host_reset = u_host.bytes_sent;
        clear_of_edges(1150.0);
        core_rst_n = 1'b1;
        first_core_release = $realtime;
        clear_of_edges(1230.0);
        adc_rst_n = 1'b1;
        check_fresh_credits();
        repeat (4) @(posedge core_clk);
        bist_watch = !bist;
    endtask

    // all three resets at once, each released after its own minimum length
    task automatic reset_all();
        realtime fall;
        drain_items();
        fall = $realtime;
        core_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        host_rst_n = 1'b0;
        u_adc.restart();
        forgive_pending(1'b0);
        #(HOST_RESET_NS);
        clear_of_edges(fall + HOST_RESET_NS);
        host_rst_n = 1'b1;
        sent_at_host_reset = u_host.bytes_sent;
        fork
            check_fresh_credits();
            begin
                clear_of_edges(fall + CORE_RESET_NS);
                core_rst_n = 1'b1;
                adc_rst_n = 1'b1;
            end
        join
    endtask

    // ------------------------------------------------------------------
    // run helpers

    task automatic wait_samples(input int count);
        while (u_adc.index < count) @(posedge adc_clk);
    endtask

    task automatic wait_host_cycles(input int count);
        repeat (count) @(posedge host_clk);
    endtask

    task automatic wait_quiet();
        realtime limit;
        limit = $realtime + 400000.0;
        while (!(u_host.idle() && pending.size() == 0 && u_host.in_credits == 8)) begin
            if ($realtime > limit)
                fail($sformatf("link not quiet: %0d credits held, %0d answers pending", u_host.in_credits,
                               pending.size()));
            @(posedge host_clk);
        end
    endtask

    task automatic configure_receiver(input logic [31:0] control);
        logic [31:0] lanes;
        read_register(LANES, lanes);
        if (case_lanes != 0 && int'(lanes) != case_lanes)
            fail($sformatf("case %s was made for LANES = %0d, the chip has %0d", case_name, case_lanes, lanes));
        write_register(DET_SHIFT, case_det_shift, case_det_shift & 32'hF);
        write_register(DET_THRESHOLD, case_det_threshold, case_det_threshold & 32'hFFFFFF);
        write_register(CONTROL, control, control & 32'h3);
    endtask

    // counters in the quiet time after step steps-1, before step steps begins
    task automatic check_counters(input int steps, input int packets, input int dropped, input int crc_fail);
        logic [31:0] value;
        wait_samples(steps * STEP + STEP + 160);
        finish_timeline();
        read_register(STATUS, value);
        if (value[15:0] != steps[15:0] || value[17:16] != 2'b00)
            fail($sformatf("STATUS %08h after %0d steps, expected %0d steps begun and not busy", value, steps, steps));
        read_register(PACKETS_OK, value);
        if (packets >= 0 && value != packets) fail($sformatf("PACKETS_OK %0d, expected %0d", value, packets));
        read_register(MSG_DROPPED, value);
        if (dropped >= 0 && value != dropped) fail($sformatf("MSG_DROPPED %0d, expected %0d", value, dropped));
        read_register(DEADLINE_MISS, value);
        if (value != 0) fail($sformatf("DEADLINE_MISS %0d, expected 0", value));
        read_register(CRC_FAIL, value);
        if (crc_fail >= 0 && value != crc_fail) fail($sformatf("CRC_FAIL %0d, expected %0d", value, crc_fail));
        note($sformatf("after %0d steps: %0d messages checked", steps, expect_position));
        if (u_adc.index >= steps * STEP + DETECTION_FROM) fail("counter reads ran into the next step");
    endtask

    function automatic int packets_in_steps(input int first, input int last);
        int count;
        count = 0;
        foreach (expected[i]) begin
            if (step_of(expected[i]) >= first && step_of(expected[i]) <= last) count++;
        end
        return count;
    endfunction

    function automatic int round_two_packets();
        int count;
        count = 0;
        foreach (expected[i]) count += expected[i][123];
        return count;
    endfunction

    function automatic int fewest_delivered(input int first, input int last);
        int fewest;
        fewest = 1 << 30;
        for (int k = first; k <= last; k++) begin
            int count;
            count = delivered.exists(k) ? delivered[k] : 0;
            if (count < fewest) fewest = count;
        end
        return fewest;
    endfunction

    task automatic print_cycles();
        $display("FIGURE cycles %0d", longint'(($realtime - first_core_release) / core_period));
    endtask

    task automatic pass();
        wait_quiet();
        if (u_host.in_credits != 8) fail($sformatf("%0d input credits back at the end, expected 8", u_host.in_credits));
        print_cycles();
        if (failures != 0) $display("BENCH FAIL %s: %0d checks failed", test, failures);
        else $display("BENCH PASS");
        $finish;
    endtask

    // ------------------------------------------------------------------
    // runs

    // sustained load: every expected message once, in order, within its step
    task automatic run_load(input string name, input bit figure);
        realtime window_start;
        load_case(name);
        run_deadline = (case_steps + 2) * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(case_steps);
        configure_receiver(case_control);
        if (trace) begin
            fork
                forever begin
                    logic [31:0] status;
                    logic [31:0] packets;
                    logic [31:0] failed;
                    wait_samples(u_adc.index + 1024);
                    read_register(STATUS, status);
                    read_register(PACKETS_OK, packets);
                    read_register(CRC_FAIL, failed);
                    note($sformatf("sample %0d STATUS %08h PACKETS_OK %0d CRC_FAIL %0d", u_adc.index, status, packets,
                                   failed));
                end
            join_none
        end
        wait_samples(case_measure_from * STEP + DETECTION_FROM);
        window_start = $realtime;
        check_counters(case_steps, expected.size(), 0, case_crc_fail);
        note($sformatf("%0d of the %0d packets came in round 2", round_two_packets(), expected.size()));
        if (figure) $display("FIGURE packets_per_step %0d", fewest_delivered(case_measure_from, case_steps - 1));
        $display("FIGURE window_start_ns %0d", longint'(window_start));
        $display("FIGURE window_end_ns %0d", longint'($realtime));
        pass();
    endtask

    task automatic run_idle();
        load_case("idle");
        if (expected.size() != 0) fail("the idle case lists messages");
        run_deadline = (case_steps + 2) * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(case_steps);
        configure_receiver(case_control);
        wait_samples(DETECTION_FROM);
        $display("FIGURE window_start_ns %0d", longint'($realtime));
        check_counters(case_steps, 0, 0, case_crc_fail >= 0 ? case_crc_fail : 0);
        $display("FIGURE window_end_ns %0d", longint'($realtime));
        if (delivered.size() != 0 || beyond != 0) fail("a message arrived at idle");
        pass();
    endtask

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] last_packets;
        int          id;
        bit          compete;
        load_case("short");
        run_deadline = 3 * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(1);

        // reset values
        expect_register(ID, CHIP_ID, "ID");
        expect_register(CONTROL, CONTROL_RESET, "CONTROL after reset");
        expect_register(DET_SHIFT, DET_SHIFT_RESET, "DET_SHIFT after reset");
        expect_register(DET_THRESHOLD, DET_THRESHOLD_RESET, "DET_THRESHOLD after reset");
        expect_register(STATUS, 32'h0, "STATUS after reset");
        expect_register(PACKETS_OK, 32'h0, "PACKETS_OK after reset");
        expect_register(CRC_FAIL, 32'h0, "CRC_FAIL after reset");
        expect_register(MSG_DROPPED, 32'h0, "MSG_DROPPED after reset");
        expect_register(DEADLINE_MISS, 32'h0, "DEADLINE_MISS after reset");
        read_register(LANES, value);
        if (value < 4 || value > 6) fail($sformatf("LANES reads %0d, outside 4 to 6", value));
        if (value > 4) note($sformatf("LANES = %0d", value));

        // read-write registers, fields only
        write_register(CONTROL, 32'h00000001, 32'h00000001);
        expect_register(CONTROL, 32'h00000001, "CONTROL after write");
        write_register(CONTROL, 32'hFFFFFFFC, 32'h00000000);
        expect_register(CONTROL, 32'h00000000, "CONTROL after write of unused bits");
        write_register(CONTROL, 32'h80000002, 32'h00000002);
        write_register(DET_SHIFT, 32'h00000025, 32'h00000005);
        write_register(DET_SHIFT, 32'h0000000A, 32'h0000000A);
        expect_register(DET_SHIFT, 32'h0000000A, "DET_SHIFT after write");
        write_register(DET_SHIFT, 32'hFFFFFFF3, 32'h00000003);
        expect_register(DET_SHIFT, 32'h00000003, "DET_SHIFT after write");
        write_register(DET_THRESHOLD, 32'h00ABCDEF, 32'h00ABCDEF);
        expect_register(DET_THRESHOLD, 32'h00ABCDEF, "DET_THRESHOLD after write");
        write_register(DET_THRESHOLD, 32'hFF123456, 32'h00123456);
        expect_register(DET_THRESHOLD, 32'h00123456, "DET_THRESHOLD after write");

        // read-only registers refuse writes and keep their values
        expect_refusal('{WRITE, ID, 8'h00, 8'h00, 8'h00, 8'h01}, 4'h1, WRITE, ID);
        expect_register(ID, CHIP_ID, "ID after a refused write");
        for (int address = int'(STATUS); address <= int'(LANES); address++) begin
            logic [31:0] held;
            read_register(address[7:0], held);
            expect_refusal('{WRITE, address[7:0], 8'hA5, 8'h5A, 8'hC3, 8'h3C}, 4'h1, WRITE, address[7:0]);
            expect_register(address[7:0], held, "read-only register after a refused write");
        end

        // unknown addresses
        foreach (UNKNOWN_ADDRESSES[i]) begin
            logic [7:0] address;
            address = UNKNOWN_ADDRESSES[i];
            expect_refusal('{READ, address}, 4'h1, READ, address);
            expect_refusal('{WRITE, address, 8'h12, 8'h34, 8'h56, 8'h78}, 4'h1, WRITE, address);
        end

        // bad commands, each followed at once by a good packet
        foreach (BAD_COMMANDS[i]) begin
            logic [7:0] command;
            command = BAD_COMMANDS[i];
            request('{command}, header_of(4'h2, command, 8'h00), 32'h0, 32'hFFFFFFFF, 1'b0, id);
            read_register(ID, value);
            if (value != CHIP_ID) fail("ID after a bad command");
        end

        // a write whose bytes come slowly
        request('{WRITE}, header_of(4'h0, WRITE, DET_THRESHOLD), 32'h00004000, 32'hFFFFFFFF, 1'b0, id);
        foreach (SLOW_BYTES[i]) begin
            wait_host_cycles(40);
            if (answer_data.exists(id)) fail("a write was answered before its last byte");
            u_host.send('{SLOW_BYTES[i]});
        end
        wait_answer(id, value);
        write_register(DET_SHIFT, 32'h5, 32'h5);
        expect_register(DET_THRESHOLD, DET_THRESHOLD_RESET, "DET_THRESHOLD restored");
        expect_register(DET_SHIFT, DET_SHIFT_RESET, "DET_SHIFT restored");
        if (u_adc.index >= DETECTION_FROM) fail("register checks ran into step 0");
        configure_receiver(case_control);

        // answers compete with the messages of step 0
        wait_samples(GROUPS_FROM);
        last_packets = 0;
        while (u_adc.index < STEP + STEP + 100) begin
            read_register(PACKETS_OK, value);
            if (value < last_packets) fail("PACKETS_OK went down");
            last_packets = value;
            read_register(ID, value);
            if (value != CHIP_ID) fail("ID read among messages");
        end
        if (expect_position == 0) fail("no message came while the answers competed");
        note($sformatf("%0d answers checked, %0d messages among them", answers_taken, expect_position));
        check_counters(1, expected.size(), 0, -1);
        pass();
    endtask

    // wait until the agent is part-way into a message that is not the last of its group
    task automatic wait_mid_message(input int limit, input bit not_last);
        forever begin
            @(posedge host_clk);
            #31;
            if (u_adc.index > limit) begin
                fail("no message on the link to reset into");
                return;
            end
            if (u_host.item_count == 1 && u_host.item_length == 4 && u_host.word_bytes == 1) begin
                if (!not_last) return;
                if (expect_position < expected.size() && group_end(expect_position) > expect_position + 1) return;
            end
        end
    endtask

    task automatic run_core_reset(input bit cancel);
        realtime     fall;
        int          early;
        int          during_read;
        int          during_id;
        int          after_write;
        int          after_read;
        logic [31:0] value;
        load_case("short");
        run_deadline = 5 * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(1);
        configure_receiver(case_control);
        wait_samples(GROUPS_FROM);
        wait_mid_message(STEP + STEP, 1'b0);
        if (expect_position == 0) note("core reset inside the first message");

        // a packet just before the fall may be lost
        request('{READ, DET_SHIFT}, header_of(4'h0, READ, DET_SHIFT), DET_SHIFT_RESET, 32'hFFFFFFFF, 1'b1, early);
        while (u_host.send_queue.size() != 0) @(posedge host_clk);
        #5;
        drain_items();
        fall = $realtime;
        core_rst_n = 1'b0;
        u_adc.restart();
        start_timeline(1);
        forgive_pending(1'b1);

        // packets sent during the reset are executed after it, on the reset values
        wait_host_cycles(4);
        request('{READ, CONTROL}, header_of(4'h0, READ, CONTROL), CONTROL_RESET, 32'hFFFFFFFF, 1'b0, during_read);
        request('{READ, ID}, header_of(4'h0, READ, ID), CHIP_ID, 32'hFFFFFFFF, 1'b0, during_id);
        clear_of_edges(fall + CORE_RESET_NS);
        core_rst_n = 1'b1;

        // first host cycle after the pad rises
        request('{WRITE, CONTROL, 8'h00, 8'h00, 8'h00, 8'h03}, header_of(4'h0, WRITE, CONTROL), 32'h3,
                32'hFFFFFFFF, 1'b0, after_write);
        request('{READ, CONTROL}, header_of(4'h0, READ, CONTROL), 32'h3, 32'hFFFFFFFF, 1'b0, after_read);
        wait_answer(after_read, value);
        if (answer_serial[during_read] > answer_serial[after_write]) fail("answers out of order after the core reset");
        if (u_adc.index >= DETECTION_FROM) fail("the receiver was enabled too late after the core reset");
        check_counters(1, expected.size(), 0, -1);

        // then three core resets in a cancel sweep, from a fresh step 0
        if (cancel) cancel_core_reset();
        pass();
    endtask

    // core reset alone in the first group's cancel sweep, early, midway and late in the sweep
    task automatic cancel_core_reset();
        int      resets;
        int      despread;
        int      message_delay;
        int      first_start;
        int      last_start;
        int      pairs;
        int      reset_cycle [3];
        realtime low_time [3];
        realtime groups_at;
        realtime fall;
        int      message_cycle;
        load_case("short");
        resets = 3;
        low_time = '{100.0, 250.0, 400.0};
        run_deadline = $realtime + (2 * resets + 5) * STEP * ADC_PERIOD + 2.0e6;

        // span of the first group of step 0, rounded outwards to word pairs
        if (expected.size() == 0 || step_of(expected[0]) != 0) fail("the case has no message in step 0");
        first_start = STEP;
        last_start = 0;
        for (int i = 0; i < group_end(0); i++) begin
            if (int'(expected[i][107:96]) < first_start) first_start = int'(expected[i][107:96]);
            if (int'(expected[i][107:96]) > last_start) last_start = int'(expected[i][107:96]);
        end
        pairs = (last_start + 2560 + 3) / 4 - first_start / 4;

        // The sweep follows a despread of about 700 cycles (specification, Window, steps and rounds), so the
        // resets are placed by that budget and checked against the sweep seen at the ports after the last reset.
        despread = 700;
        message_delay = 100;
        foreach (reset_cycle[i]) reset_cycle[i] = despread + pairs * (2 * i + 1) / (2 * resets);
        note($sformatf("first group: starts %0d to %0d, %0d pairs; resets %0d, %0d and %0d cycles after N = %0d",
                       first_start, last_start, pairs, reset_cycle[0], reset_cycle[1], reset_cycle[2], GROUPS_FROM));
        reset_all();
        start_timeline(2);
        configure_receiver(case_control);

        // resets in the sweep, each at another phase of the core clock, then the receiver enabled again
        for (int i = 0; i < resets; i++) begin
            wait_samples(GROUPS_FROM);
            groups_at = $realtime;
            clear_of_edges(groups_at + (reset_cycle[i] + 0.3 * i) * core_period);
            drain_items();
            if (expect_position != 0 || u_host.item_count != 0 || u_host.word_bytes != 0)
                fail("a message of the first group left before the reset in its sweep");
            fall = $realtime;
            core_rst_n = 1'b0;
            u_adc.restart();
            start_timeline(2);
            forgive_pending(1'b0);
            clear_of_edges(fall + low_time[i]);
            core_rst_n = 1'b1;
            expect_register(CONTROL, CONTROL_RESET, "CONTROL after the core reset in the sweep");
            configure_receiver(case_control);
            if (u_adc.index >= DETECTION_FROM) fail("the receiver was enabled too late after the core reset");
        end

        // The messages leave only when the sweep is done, and the first byte follows its end within
        // message_delay cycles (hand-off, FIFO write, pointer crossing; about 35 in a zero-delay simulation).
        // So the sweep ended after message_cycle - message_delay and began before message_cycle - pairs.
        wait_samples(GROUPS_FROM);
        groups_at = $realtime;
        while (expect_position == 0 && u_host.item_count == 0 && u_host.word_bytes == 0) begin
            @(posedge host_clk);
            #31;
            if (u_adc.index > STEP + STEP) begin
                fail("no message of the first group");
                break;
            end
        end
        message_cycle = int'(($realtime - groups_at) / core_period);
        note($sformatf("first message byte %0d cycles after N = %0d", message_cycle, GROUPS_FROM));
        foreach (reset_cycle[i]) begin
            if (reset_cycle[i] < message_cycle - pairs || reset_cycle[i] > message_cycle - message_delay)
                fail($sformatf("reset %0d cycles after N = %0d, outside the sweep of cycles %0d to %0d", reset_cycle[i],
                               GROUPS_FROM, message_cycle - pairs, message_cycle - message_delay));
        end

        // decoding and round-2 cancelling after the resets
        check_counters(2, expected.size(), 0, -1);
    endtask

    task automatic run_adc_reset();
        realtime     fall;
        logic [31:0] value;
        load_case("short");
        run_deadline = 5 * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(2);
        configure_receiver(case_control);
        wait_samples(GROUPS_FROM);
        while (expect_position == 0) begin
            @(posedge adc_clk);
            if (u_adc.index > STEP + STEP) begin
                fail("no message before the ADC reset");
                break;
            end
        end

        // the last sample before the reset is taken 100 ns before the pad falls
        @(posedge adc_clk);
        #100;
        fall = $realtime;
        adc_rst_n = 1'b0;
        read_register(ID, value);
        if (value != CHIP_ID) fail("ID read during the ADC reset");
        clear_of_edges(fall + ADC_RESET_NS);
        adc_rst_n = 1'b1;
        expect_register(CONTROL, 32'h3, "CONTROL after the ADC reset");
        check_counters(2, expected.size(), 0, -1);
        pass();
    endtask

    task automatic run_host_reset(input bit sweep);
        realtime     fall;
        int          earlier;
        int          after_first;
        int          after_second;
        int          received;
        logic [31:0] value;
        load_case("short");
        run_deadline = 5 * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(2);
        configure_receiver(case_control);
        wait_samples(GROUPS_FROM);
        wait_mid_message(STEP + STEP, 1'b1);
        request('{READ, DET_THRESHOLD}, header_of(4'h0, READ, DET_THRESHOLD), case_det_threshold, 32'hFFFFFFFF,
                1'b0, earlier);
        wait_host_cycles(1);

        drain_items();
        fall = $realtime;
        host_rst_n = 1'b0;
        u_host.grant_budget = 0;
        lost_group_end = group_end(expect_position);
        forgive_pending(1'b1);
        clear_of_edges(fall + HOST_RESET_NS);
        host_rst_n = 1'b1;
        sent_at_host_reset = u_host.bytes_sent;

        // first cycle after the pad rises: a byte and an output credit, both to be ignored
        u_host.send_uncredited(8'hA5);
        u_host.phantom_credit = 1'b1;
        check_fresh_credits();

        // exactly the credits granted after the reset are used
        u_host.grant_budget = 12;
        received = u_host.bytes_received;
        request('{READ, ID}, header_of(4'h0, READ, ID), CHIP_ID, 32'hFFFFFFFF, 1'b0, after_first);
        request('{READ, LANES}, header_of(4'h0, READ, LANES), 32'h0, 32'h0, 1'b0, after_second);
        wait_host_cycles(200);
        if (u_host.bytes_received - received != 12)
            fail($sformatf("%0d bytes sent on 12 output credits after the host reset",
                           u_host.bytes_received - received));
        u_host.grant_budget = -1;
        wait_answer(after_second, value);
        expect_register(CONTROL, 32'h3, "CONTROL after the host reset");
        check_counters(2, expected.size(), 0, -1);
        if (groups_lost > 1) fail("more than one group lost at the host reset");

        // then the sweep, on a link that all resets have left idle
        if (sweep) begin
            reset_all();
            start_timeline(0);
            sweep_host_reset();
        end
        pass();
    endtask

    // A host reset in each sixteenth of a host cycle from the edge that samples
    // a write's last byte, over five host cycles, so that it meets the packet at
    // every point of the configuration crossing. The write is executed or
    // dropped, and its answer may be lost with the FIFO, but no other answer may
    // come and the register must agree with the answer.
    localparam int SWEEP_STEPS = 16;
    localparam int SWEEP_OFFSETS = 80;
    localparam real SWEEP_CORE_PHASE = 3.75;

    // time since the last core_clk rising edge
    function automatic real core_phase(input realtime when);
        realtime phase;
        phase = when - 3.1;
        return phase - core_period * $floor(phase / core_period);
    endfunction

    function automatic bit sweep_phase_at(input realtime when);
        return core_phase(when) >= SWEEP_CORE_PHASE && core_phase(when) < SWEEP_CORE_PHASE + 0.1;
    endfunction

    task automatic sweep_host_reset();
        logic [31:0] held;
        logic [31:0] value;
        int          answered_before;
        int          answered_after;
        int          executed_silently;
        int          dropped;
        int          failed_offsets [$];
        string       listed;
        run_deadline = $realtime + SWEEP_OFFSETS * 20000.0 + 1.0e6;
        answered_before = 0;
        answered_after = 0;
        executed_silently = 0;
        dropped = 0;
        read_register(DET_THRESHOLD, held);

        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
            int          id;
            int          failures_before;
            logic [31:0] written;
            logic [31:0] next;
            realtime     start;
            realtime     sampled;
            realtime     fall;
            realtime     released;
            bit          early;
            failures_before = failures;
            written = 32'h00001000 + (offset << 16);
            next = 32'h00004000 + (offset << 16);

            // The write starts in a host cycle whose last byte is sampled at the
            // same core clock phase each time, so that the offset alone moves the
            // reset against the crossing. 8.68 ns and 40 ns repeat every 217 host cycles.
            wait_quiet();
            @(posedge host_clk);
            for (int cycle = 0; cycle < 250 && !sweep_phase_at($realtime + 6 * HOST_PERIOD); cycle++)
                @(posedge host_clk);

            // write with eight credits held, one byte a cycle
            start = $realtime;
            request('{WRITE, DET_THRESHOLD, written[31:24], written[23:16], written[15:8], written[7:0]},
                    header_of(4'h0, WRITE, DET_THRESHOLD), written, 32'hFFFFFFFF, 1'b1, id);
            while (u_host.send_queue.size() != 0) @(posedge host_clk);
            sampled = $realtime;
            if (sampled - start > 6 * HOST_PERIOD + 1.0) fail("the swept write did not go out one byte a cycle");

            // host reset at the offset, low for 330 to 390 ns
            #(offset * HOST_PERIOD / SWEEP_STEPS);
            drain_items();
            early = answer_data.exists(id);
            fall = $realtime;
            host_rst_n = 1'b0;
            forgive_pending(1'b1);
            clear_of_edges(fall + HOST_RESET_NS + $urandom_range(55, 0));
            host_rst_n = 1'b1;
            released = $realtime;
            sent_at_host_reset = u_host.bytes_sent;
            check_fresh_credits();

            // the old value only if the write got no answer
            read_register(DET_THRESHOLD, value);
            if (value !== held && value !== written)
                fail($sformatf("DET_THRESHOLD reads %08h after a host reset at %0d/%0d, neither %08h nor %08h", value,
                               offset, SWEEP_STEPS, held, written));
            else if (answer_data.exists(id) && value !== written)
                fail($sformatf("write of %08h answered, but DET_THRESHOLD reads %08h after a host reset at %0d/%0d",
                               written, value, offset, SWEEP_STEPS));
            if (early) answered_before++;
            else if (answer_data.exists(id)) answered_after++;
            else if (value === written) executed_silently++;
            else dropped++;
            if (trace)
                note($sformatf("reset at %0d/%0d: core phase %0.2f ns, low %0.2f ns, answered %0b, DET_THRESHOLD %08h",
                               offset, SWEEP_STEPS, core_phase(sampled), released - fall, answer_data.exists(id), value));

            // the link and the register work on
            write_register(DET_THRESHOLD, next, next);
            expect_register(DET_THRESHOLD, next, "DET_THRESHOLD written after the host reset");
            held = next;
            if (failures != failures_before) failed_offsets.push_back(offset);
        end

        note($sformatf("%0d swept writes answered before the reset, %0d after it, %0d executed unanswered, %0d dropped",
                       answered_before, answered_after, executed_silently, dropped));
        if (failed_offsets.size() != 0) begin
            listed = "";
            foreach (failed_offsets[i]) listed = {listed, $sformatf(" %0d", failed_offsets[i])};
            note($sformatf("%0d of %0d offsets failed, in sixteenths of a host cycle:%s", failed_offsets.size(),
                           SWEEP_OFFSETS, listed));
        end
        if (answered_after == 0 || dropped == 0) fail("the sweep did not straddle the configuration crossing");
    endtask

    task automatic run_all_resets();
        realtime     round_trip;
        realtime     sent;
        realtime     fall;
        int          id;
        int          phases;
        int          answered_before;
        logic [31:0] value;
        run_deadline = 6 * STEP * ADC_PERIOD + 3.0e6;
        power_up(1'b0);
        start_timeline(0);

        // round trip of a write: last byte out to last answer byte in
        wait_quiet();
        request('{WRITE, DET_THRESHOLD, 8'h00, 8'h12, 8'h34, 8'h00}, header_of(4'h0, WRITE, DET_THRESHOLD),
                32'h00123400, 32'hFFFFFFFF, 1'b0, id);
        while (u_host.send_queue.size() != 0) @(posedge host_clk);
        sent = $realtime;
        wait_answer(id, value);
        round_trip = $realtime - sent;
        phases = int'((round_trip + 3.0 * HOST_PERIOD) / core_period) + 1;
        note($sformatf("write round trip %0.1f ns, reset swept over %0d core cycles", round_trip, phases));
        run_deadline = $realtime + phases * 6000.0 + 4 * STEP * ADC_PERIOD + 3.0e6;

        // the reset lands in each core cycle of the crossing and back
        answered_before = 0;
        for (int phase = 0; phase < phases; phase++) begin
            logic [31:0] written;
            wait_quiet();
            written = 32'h00500000 + phase;
            request('{WRITE, DET_THRESHOLD, written[31:24], written[23:16], written[15:8], written[7:0]},
                    header_of(4'h0, WRITE, DET_THRESHOLD), written, 32'hFFFFFFFF, 1'b1, id);
            while (u_host.send_queue.size() != 0) @(posedge host_clk);
            #(phase * core_period + 1.3);
            if (answer_data.exists(id)) answered_before++;
            reset_all();
            expect_register(DET_THRESHOLD, DET_THRESHOLD_RESET, "DET_THRESHOLD after a reset in the crossing");
            expect_register(CONTROL, CONTROL_RESET, "CONTROL after a reset in the crossing");
        end
        note($sformatf("%0d of %0d swept writes answered before the reset", answered_before, phases));
        if (answered_before == 0 || answered_before == phases) fail("the sweep did not straddle the round trip");

        // from a random point of a loaded step
        load_case("short");
        reset_all();
        start_timeline(1);
        configure_receiver(case_control);
        wait_samples(GROUPS_FROM + $urandom_range(1400, 100));
        #($urandom_range(40000, 0) / 1000.0);
        note($sformatf("all resets at sample %0d, %0d messages in", u_adc.index, expect_position));
        reset_all();
        start_timeline(1);
        expect_register(CONTROL, CONTROL_RESET, "CONTROL after all resets");
        expect_register(PACKETS_OK, 32'h0, "PACKETS_OK after all resets");
        configure_receiver(case_control);
        check_counters(1, expected.size(), 0, -1);
        pass();
    endtask

    task automatic run_fifo_full();
        int          first_step;
        int          stored;
        int          answers_held;
        int          answers_before;
        int          replies;
        int          ids [$];
        int          id;
        logic [31:0] dropped;
        logic [31:0] value;
        load_case("workload");
        first_step = packets_in_steps(0, 0);
        if (first_step < 8) fail("the workload case has too few messages in step 0 to fill the FIFO");
        stored = first_step - 4;
        answers_held = (256 - 4 * stored) / 2;
        run_deadline = 5 * STEP * ADC_PERIOD + 2.0e6;

        // output credit only for the answers of the set-up
        u_host.grant_budget = 0;
        power_up(1'b0);
        start_timeline(2);
        arrival_check = 1'b0;
        gap_allowed = 1'b1;
        replies = 4;
        u_host.grant_budget = 8 * replies;
        configure_receiver(case_control);
        wait_host_cycles(20);
        if (u_host.out_outstanding != 0 || u_host.grant_budget != 0) fail("output credits left over before the FIFO test");

        // answers take most of the FIFO and the messages of step 0 the rest
        answers_before = answers_taken;
        for (int i = 0; i < answers_held; i++) begin
            request('{READ, ID}, header_of(4'h0, READ, ID), CHIP_ID, 32'hFFFFFFFF, 1'b0, id);
            ids.push_back(id);
        end
        wait_samples(STEP + STEP + 200);
        if (answers_taken != answers_before || expect_position != 0) fail("items left the FIFO without output credit");
        note($sformatf("FIFO held %0d answers and room for %0d messages of step 0", answers_held, stored));

        // drain in order
        u_host.grant_budget = -1;
        foreach (ids[i]) wait_answer(ids[i], value);
        read_register(MSG_DROPPED, dropped);
        foreach (message_serial[i]) begin
            if (message_serial[i] < answer_serial[ids[ids.size() - 1]])
                fail("a message left the full FIFO before the answers ahead of it");
        end
        if (expect_position != stored)
            fail($sformatf("%0d messages of step 0 left the full FIFO, expected %0d", expect_position, stored));
        arrival_check = 1'b1;
        check_counters(2, expected.size(), first_step - stored, -1);
        if (gap_start != stored || gap_length != first_step - stored)
            fail($sformatf("messages #%0d to #%0d missing, expected #%0d to #%0d", gap_start,
                           gap_start + gap_length - 1, stored, first_step - 1));
        if (dropped != first_step - stored)
            fail($sformatf("MSG_DROPPED read %0d after the drain, expected %0d", dropped, first_step - stored));
        pass();
    endtask

    task automatic run_worst();
        int  at_last;
        int  at_first;
        int  parity [2];
        bit  wide_group;
        logic [31:0] lanes;
        load_case("worst");
        at_last = 0;
        at_first = 0;
        parity = '{0, 0};
        foreach (expected[i]) begin
            if (expected[i][107:96] == 12'd4095) at_last++;
            if (expected[i][107:96] == 12'd0) at_first++;
            parity[expected[i][96]]++;
        end
        if (at_last < 2 || at_first < 1 || parity[0] == 0 || parity[1] == 0)
            fail("the worst-case file lacks bursts at S_k-1, S_k, S_k+4095 or of both parities");
        run_deadline = (case_steps + 2) * STEP * ADC_PERIOD + 2.0e6;
        power_up(1'b0);
        start_timeline(case_steps);
        configure_receiver(case_control);
        read_register(LANES, lanes);
        if (lanes > 4) begin
            wide_group = 1'b0;
            for (int i = 0; i < expected.size(); i = group_end(i)) begin
                int even;
                even = 0;
                for (int j = i; j < group_end(i); j++) even += !expected[j][96];
                if (even > 4 || group_end(i) - i - even > 4) wide_group = 1'b1;
            end
            if (!wide_group) fail("LANES > 4 but no group of the case has more than four bursts of one parity");
        end else begin
            note("finding R6 needs LANES > 4; this chip has 4 lanes");
        end
        check_counters(case_steps, expected.size(), 0, case_crc_fail);
        pass();
    endtask

    task automatic run_bist();
        realtime start;
        longint  cycles;
        logic [31:0] value;
        run_deadline = 2.0e6;
        power_up(1'b1);
        start = first_core_release;
        while (!bist_done) begin
            @(negedge core_clk);
            if (bist_fail) fail("bist_fail rose during BIST");
            if (host_out_valid) fail("host output during BIST");
            if (($realtime - start) / core_period > 101000) fail("bist_done did not rise within 101,000 cycles");
        end
        cycles = longint'(($realtime - start) / core_period);
        note($sformatf("bist_done after %0d core cycles", cycles));
        if (cycles < longint'(BIST_CYCLES)) fail($sformatf("bist_done after %0d cycles, fewer than March C- needs", cycles));
        repeat (2000) begin
            @(negedge core_clk);
            if (!bist_done || bist_fail) fail("bist_done fell or bist_fail rose after BIST");
        end

        // back to function under a core reset
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        if (bist_done || bist_fail) fail("bist_done or bist_fail held through the core reset");
        bist_mode = 1'b0;
        clear_of_edges($realtime + CORE_RESET_NS);
        core_rst_n = 1'b1;
        bist_watch = 1'b1;
        expect_register(ID, CHIP_ID, "ID after BIST");
        repeat (1000) @(posedge core_clk);
        pass();
    endtask

    // A step that begins with the receiver disabled is counted in STATUS but never shows busy, and
    // leaves the messages and counters alone. The case must have nothing to deliver in step 0, so
    // that the later steps still match its expected messages.
    task automatic disabled_first_step();
        logic [31:0] value;
        int          sent_at;
        int          reads_before;
        int          reads_after;
        if (expected.size() != 0 && step_of(expected[0]) == 0)
            fail($sformatf("case %s has messages in step 0, which runs disabled", case_name));
        configure_receiver(case_control & 32'hFFFFFFFE);
        if (u_adc.index >= DETECTION_FROM - 512) fail("the disabled receiver was configured too late for step 0");

        // STATUS through step 0
        wait_samples(DETECTION_FROM - 512);
        reads_before = 0;
        reads_after = 0;
        while (u_adc.index < GROUPS_FROM + 256) begin
            sent_at = u_adc.index;
            read_register(STATUS, value);
            if (value[17:16] != 2'b00)
                fail($sformatf("STATUS %08h at sample %0d shows the disabled step 0 as busy", value, u_adc.index));

            // N trails the samples sent by up to a word pair and the capture, so a read near the start of
            // the step may see either count.
            if (u_adc.index < DETECTION_FROM) begin
                if (value[15:0] != 16'd0)
                    fail($sformatf("STATUS %08h before step 0 began, expected 0 steps begun", value));
                reads_before++;
            end else if (sent_at >= DETECTION_FROM + 16) begin
                if (value[15:0] != 16'd1)
                    fail($sformatf("STATUS %08h after the disabled step 0 began, expected 1 step begun", value));
                reads_after++;
            end
            wait_samples(u_adc.index + 32);
        end
        if (reads_before == 0 || reads_after < 16)
            fail($sformatf("STATUS read %0d times before and %0d times after step 0 began", reads_before, reads_after));

        // no message and no count for the disabled step
        drain_items();
        if (expect_position != 0 || delivered.size() != 0 || beyond != 0) fail("a message arrived for the disabled step 0");
        expect_register(STATUS, 32'h00000001, "STATUS after the disabled step 0");
        expect_register(PACKETS_OK, 32'h0, "PACKETS_OK after the disabled step 0");
        expect_register(CRC_FAIL, 32'h0, "CRC_FAIL after the disabled step 0");
        expect_register(MSG_DROPPED, 32'h0, "MSG_DROPPED after the disabled step 0");
        expect_register(DEADLINE_MISS, 32'h0, "DEADLINE_MISS after the disabled step 0");

        // enabled again for step 1
        write_register(CONTROL, case_control, case_control & 32'h3);
        if (u_adc.index >= STEP + DETECTION_FROM - 16) fail("the receiver was enabled too late for step 1");
        note($sformatf("step 0 ran disabled, %0d STATUS reads during it; enabled at sample %0d", reads_after,
                       u_adc.index));
    endtask

    task automatic run_review();
        load_case("review5");
        run_deadline = 12 * STEP * ADC_PERIOD + 3.0e6;
        power_up(1'b0);
        start_timeline(case_steps);
        configure_receiver(case_control);
        check_counters(case_steps, expected.size(), 0, case_crc_fail);
        wait_quiet();

        // review1 after all resets, with step 0 begun disabled
        load_case("review1");
        reset_all();
        start_timeline(case_steps);
        disabled_first_step();
        check_counters(case_steps, expected.size(), 0, case_crc_fail);
        pass();
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", cases));
        keep_going = $test$plusargs("keep_going");
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        case (test)
            "workload": run_load("workload", 1'b1);
            "quarter": run_load("quarter", 1'b0);
            "idle": run_idle();
            "registers": run_registers();
            "core_reset": run_core_reset(1'b0);
            "core_reset_cancel": run_core_reset(1'b1);
            "adc_reset": run_adc_reset();
            "host_reset": run_host_reset(1'b0);
            "host_reset_sweep": run_host_reset(1'b1);
            "all_resets": run_all_resets();
            "fifo_full": run_fifo_full();
            "worst": run_worst();
            "bist": run_bist();
            "review": run_review();
            default: fail("unknown test");
        endcase
    end

endmodule
