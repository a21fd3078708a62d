// Detector testbench: ring images, a bank port model and the sorter, checked against detector_ref.py
module detector_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        gclk_detector;
    logic        gclk_sorter;

    logic        start = 1'b0;
    logic [12:0] step_base = '0;
    logic        busy;
    logic        done;
    logic [3:0]  det_shift = '0;
    logic [23:0] det_threshold = '0;
    logic        det_rd_valid;
    logic [11:0] det_rd_addr;
    logic        det_rd_grant;
    logic [63:0] det_rd_data = '0;
    logic        det_rd_data_valid = 1'b0;
    logic        cand_valid;
    logic [12:0] cand_offset;
    logic [23:0] cand_power;
    logic        cand_ready;
    logic        en_detector;

    logic        clear = 1'b0;
    logic        finish = 1'b0;
    logic        pop = 1'b0;
    logic        sorter_ready;
    logic [4:0]  count;
    logic [12:0] top_offset;
    logic [23:0] top_power;
    logic        top_valid;
    logic        en_sorter;

    // bank model state
    logic [63:0] ring [4096];
    logic [1:0]  rotation_q = '0;
    logic [2:0]  owned_bank;
    logic        refuse_q = 1'b0;
    logic        random_ready_q = 1'b0;
    logic        stage_valid [3];
    logic [11:0] stage_address [3];

    int          grant_mode = 0;
    int          ready_mode = 0;
    int          passed = 0;
    int          failed = 0;

    int          expected_count;
    int          expected_offset [4096];
    int          expected_power [4096];
    int          seen;

    localparam real PERIOD_NS = 8.68;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    clock_gate u_cg_detector (
        .clk         (clk),
        .enable      (en_detector),
        .test_enable (1'b0),
        .gclk        (gclk_detector)
    );

    clock_gate u_cg_sorter (
        .clk         (clk),
        .enable      (en_sorter),
        .test_enable (1'b0),
        .gclk        (gclk_sorter)
    );

    detector dut (
        .gclk_detector     (gclk_detector),
        .rst_core_n        (rst_n),
        .scan_en           (1'b0),
        .start             (start),
        .step_base         (step_base),
        .busy              (busy),
        .done              (done),
        .det_shift         (det_shift),
        .det_threshold     (det_threshold),
        .det_rd_valid      (det_rd_valid),
        .det_rd_addr       (det_rd_addr),
        .det_rd_grant      (det_rd_grant),
        .det_rd_data       (det_rd_data),
        .det_rd_data_valid (det_rd_data_valid),
        .cand_valid        (cand_valid),
        .cand_offset       (cand_offset),
        .cand_power        (cand_power),
        .cand_ready        (cand_ready),
        .en_detector       (en_detector)
    );

    sorter u_sorter (
        .gclk_sorter (gclk_sorter),
        .rst_core_n  (rst_n),
        .scan_en     (1'b0),
        .clear       (clear),
        .cand_valid  (cand_valid && (ready_mode == 0)),
        .cand_offset (cand_offset),
        .cand_power  (cand_power),
        .cand_ready  (sorter_ready),
        .finish      (finish),
        .count       (count),
        .pop         (pop),
        .top_offset  (top_offset),
        .top_power   (top_power),
        .top_valid   (top_valid),
        .en_sorter   (en_sorter)
    );

    assign cand_ready = (ready_mode == 0) ? sorter_ready : (ready_mode == 1) ? random_ready_q : 1'b1;

    // slot j owns bank (j + 2t) mod 8; the detector uses slot 0 or 1 by word parity
    assign owned_bank = {rotation_q, 1'b0} + {2'b00, det_rd_addr[0]};
    assign det_rd_grant = det_rd_valid && (det_rd_addr[2:0] == owned_bank) && !refuse_q;

    always @(posedge clk) begin
        rotation_q <= rotation_q + 2'd1;
        refuse_q <= (grant_mode == 1) && ($urandom_range(0, 9) < 4);
        random_ready_q <= ($urandom_range(0, 9) < 4);
        stage_valid[0] <= det_rd_grant;
        stage_address[0] <= det_rd_addr;
        for (int k = 1; k < 3; k++) begin
            stage_valid[k] <= stage_valid[k - 1];
            stage_address[k] <= stage_address[k - 1];
        end
        det_rd_data_valid <= stage_valid[2];
        det_rd_data <= stage_valid[2] ? ring[stage_address[2]] : 64'hDEAD_BEEF_DEAD_BEEF;
    end

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("detector_tb: MISMATCH at %0t: %s", $time, what);
        end
    endtask

    // candidate monitor: a transfer happens at the edge after a negedge with both high
    always @(negedge clk) begin
        if (rst_n && cand_valid && cand_ready) begin
            if (seen < expected_count) begin
                check((int'($signed(cand_offset)) == expected_offset[seen]) && (cand_power == 24'(expected_power[seen])),
                      $sformatf("candidate %0d (%0d, %0d), expected (%0d, %0d)", seen, $signed(cand_offset),
                                cand_power, expected_offset[seen], expected_power[seen]));
            end else begin
                check(1'b0, $sformatf("extra candidate (%0d, %0d)", $signed(cand_offset), cand_power));
            end
            seen++;
        end
    end

    task automatic run_case(input string path);
        int fd;
        int code;
        int shift [2];
        int threshold [2];
        int base;
        int final_count;
        int offset;
        int power;
        int cycles;
        bit odd_seen;
        string line;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "detector_tb: cannot open %s", path);
        end
        code = $fgets(line, fd);
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d\n", base, shift[0], threshold[0], shift[1], threshold[1],
                       grant_mode, ready_mode, final_count);
        for (int w = 0; w < 4096; w++) begin
            code = $fscanf(fd, "%h\n", ring[w]);
        end
        code = $fscanf(fd, "%d\n", expected_count);
        for (int k = 0; k < expected_count; k++) begin
            code = $fscanf(fd, "%d %d\n", expected_offset[k], expected_power[k]);
        end
        seen = 0;

        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        step_base = 13'(base);
        det_shift = 4'(shift[0]);
        det_threshold = 24'(threshold[0]);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        check(busy && det_rd_valid && det_rd_addr[0] == 1'b0, "even pass running after start");

        // new settings for the odd pass while the even pass runs, then
        // garbage once the odd pass has taken them
        cycles = 1;
        odd_seen = 1'b0;
        while (!done) begin
            @(negedge clk);
            cycles++;
            if (cycles == 300) begin
                det_shift = 4'(shift[1]);
                det_threshold = 24'(threshold[1]);
            end
            if (!odd_seen && det_rd_valid && det_rd_addr[0]) begin
                odd_seen = 1'b1;
                det_shift = 4'($urandom);
                det_threshold = 24'($urandom);
            end
            if (cycles > 100000) begin
                $fatal(1, "detector_tb: no done");
            end
        end
        @(negedge clk);
        check(!done && !busy && !en_detector && !det_rd_valid, "idle after done");
        check(seen == expected_count, $sformatf("%0d candidates, expected %0d", seen, expected_count));
        $display("detector_tb: %s: %0d candidates in %0d cycles", path, seen, cycles);

        // the sorter's list after the round
        code = $fscanf(fd, "%d\n", final_count);
        if (ready_mode == 0) begin
            finish = 1'b1;
            @(negedge clk);
            finish = 1'b0;
            check(count == 5'(final_count), $sformatf("sorter count %0d, expected %0d", count, final_count));
            for (int k = 0; k < final_count; k++) begin
                code = $fscanf(fd, "%d %d\n", offset, power);
                check(top_valid && (int'($signed(top_offset)) == offset) && (top_power == 24'(power)),
                      $sformatf("sorter entry %0d (%0d, %0d), expected (%0d, %0d)", k, $signed(top_offset),
                                top_power, offset, power));
                pop = 1'b1;
                @(negedge clk);
                pop = 1'b0;
            end
        end
        $fclose(fd);
    endtask

    initial begin
        string dir;
        int    cases;
        int    fd;
        int    code;

        if (!$value$plusargs("cases=%s", dir)) begin
            dir = "build/detsort/vec";
        end
        fd = $fopen({dir, "/det_cases.txt"}, "r");
        if (fd == 0) begin
            $fatal(1, "detector_tb: cannot open the case list in %s", dir);
        end
        code = $fscanf(fd, "%d", cases);
        $fclose(fd);

        #1 rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(!busy && !en_detector && !cand_valid && !det_rd_valid, "idle after reset");

        for (int c = 0; c < cases; c++) begin
            run_case($sformatf("%s/det_case_%0d.txt", dir, c));
        end
        $display("detector_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "detector_tb: FAIL");
        end
        $finish;
    end

endmodule
