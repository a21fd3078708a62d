// Sorter testbench: replays the operations from sorter_ref.py and checks the count and every popped entry
module sorter_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        gclk_sorter;
    logic        clear = 1'b0;
    logic        cand_valid = 1'b0;
    logic [12:0] cand_offset = '0;
    logic [23:0] cand_power = '0;
    logic        cand_ready;
    logic        finish = 1'b0;
    logic [4:0]  count;
    logic        pop = 1'b0;
    logic [12:0] top_offset;
    logic [23:0] top_power;
    logic        top_valid;
    logic        en_sorter;
    logic        settle = 1'b0;

    int          passed = 0;
    int          failed = 0;
    int          candidates = 0;
    int          line_number = 0;
    longint      busy_cycles = 0;

    localparam real PERIOD_NS = 8.68;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // The unit clock gate, as in clk_rst. The bench adds one cycle of clock
    // when it reads the list without a finish, which would otherwise give it.
    clock_gate u_cg_sorter (
        .clk         (clk),
        .enable      (en_sorter || settle),
        .test_enable (1'b0),
        .gclk        (gclk_sorter)
    );

    sorter dut (
        .gclk_sorter (gclk_sorter),
        .rst_core_n  (rst_n),
        .scan_en     (1'b0),
        .clear       (clear),
        .cand_valid  (cand_valid),
        .cand_offset (cand_offset),
        .cand_power  (cand_power),
        .cand_ready  (cand_ready),
        .finish      (finish),
        .count       (count),
        .pop         (pop),
        .top_offset  (top_offset),
        .top_power   (top_power),
        .top_valid   (top_valid),
        .en_sorter   (en_sorter)
    );

    always @(posedge clk) begin
        if (!cand_ready) begin
            busy_cycles <= busy_cycles + 1;
        end
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("sorter_tb: MISMATCH at %0t, case line %0d: %s", $time, line_number, what);
        end
    endtask

    task automatic pulse(ref logic signal);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic send(input int offset, input int power, input int gap);
        cand_valid = 1'b1;
        cand_offset = 13'(offset);
        cand_power = 24'(power);
        while (!cand_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        cand_valid = 1'b0;
        repeat (gap) @(negedge clk);
        candidates++;
    endtask

    initial begin
        string path;
        string line;
        string kind;
        int    fd;
        int    a;
        int    b;
        int    gap;
        int    expected_count;
        int    remaining;
        int    offset;
        int    power;
        bit    finished;

        if (!$value$plusargs("cases=%s", path)) begin
            path = "build/detsort/vec/sort_cases.txt";
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "sorter_tb: cannot open %s", path);
        end

        #1 rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(count == 5'd0 && !top_valid && cand_ready, "state after reset");
        gap = 0;
        finished = 1'b0;

        while ($fgets(line, fd) != 0) begin
            line_number++;
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            void'($sscanf(line, "%s %d %d", kind, a, b));
            case (kind)
                "K": begin
                    pulse(clear);
                    finished = 1'b0;
                end
                "G": begin
                    gap = a;
                end
                "C": begin
                    send(a, b, gap);
                end
                "F": begin
                    while (!cand_ready) begin
                        @(negedge clk);
                    end
                    pulse(finish);
                    finished = 1'b1;
                end
                "P": begin
                    if (!finished) begin
                        while (!cand_ready) begin
                            @(negedge clk);
                        end
                        pulse(settle);
                    end
                    expected_count = b;
                    remaining = a;
                    check(count == 5'(expected_count), $sformatf("count %0d, expected %0d", count, expected_count));
                end
                "E": begin
                    offset = a;
                    power = b;
                    check(top_valid, "top_valid while entries remain");
                    check(top_offset == 13'(offset) && top_power == 24'(power),
                          $sformatf("top (%0d, %0d), expected (%0d, %0d)", $signed(top_offset), top_power, offset, power));
                    pulse(pop);
                    expected_count--;
                    remaining--;
                    check(count == 5'(expected_count), $sformatf("count after pop %0d, expected %0d", count, expected_count));
                    if (remaining > 0 && expected_count == 0) begin
                        check(!top_valid, "top_valid on an empty list");
                        pulse(pop);
                        check(count == 5'd0, "pop on an empty list");
                    end
                end
                default: begin
                end
            endcase
        end
        $fclose(fd);
        $display("sorter_tb: %0d candidates, %0d busy cycles (%.2f per candidate)",
                 candidates, busy_cycles, real'(busy_cycles) / real'(candidates));
        $display("sorter_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "sorter_tb: FAIL");
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "sorter_tb: watchdog");
    end

endmodule
