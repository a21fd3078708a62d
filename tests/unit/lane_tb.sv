// Lane testbench: the burst cases of lane_ref.py behind a bank port model
`timescale 1ns / 1ps

module lane_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [12:0] start_sample = '0;
    logic        lane_rd_valid;
    logic [11:0] lane_rd_addr;
    logic        lane_rd_grant;
    logic [63:0] lane_rd_data;
    logic        lane_rd_data_valid;
    logic        done;
    logic        crc_ok;
    logic [47:0] payload;
    logic [15:0] crc_field;
    logic [15:0] h_i;
    logic [15:0] h_q;
    logic [79:0] signs;

    always #4.34 clk = ~clk;

    lane u_lane (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (start),
        .start_sample       (start_sample),
        .lane_rd_valid      (lane_rd_valid),
        .lane_rd_addr       (lane_rd_addr),
        .lane_rd_grant      (lane_rd_grant),
        .lane_rd_data       (lane_rd_data),
        .lane_rd_data_valid (lane_rd_data_valid),
        .done               (done),
        .crc_ok             (crc_ok),
        .payload            (payload),
        .crc_field          (crc_field),
        .h_i                (h_i),
        .h_q                (h_q),
        .signs              (signs)
    );

    // Bank port model
    // The slot owns bank (slot + 2t) mod 8 in cycle t. A lost grant stands
    // for the ADC writer taking the bank, and the data bus carries noise
    // outside valid cycles.
    logic [63:0] memory [0:4095];
    logic [1:0]  rotation = '0;
    logic [2:0]  slot = '0;
    int          loss_percent = 0;
    logic        lose = 1'b0;
    logic [3:0]  pipe_valid = '0;
    logic [11:0] pipe_addr [0:3];
    logic [63:0] bus_noise = '0;

    assign lane_rd_grant = lane_rd_valid && !lose && (lane_rd_addr[2:0] == slot + {rotation, 1'b0});
    assign lane_rd_data_valid = pipe_valid[3];
    assign lane_rd_data = pipe_valid[3] ? memory[pipe_addr[3]] : bus_noise;

    always @(posedge clk) begin
        rotation <= rotation + 2'd1;
        pipe_valid <= {pipe_valid[2:0], lane_rd_grant};
        pipe_addr[0] <= lane_rd_addr;
        pipe_addr[1] <= pipe_addr[0];
        pipe_addr[2] <= pipe_addr[1];
        pipe_addr[3] <= pipe_addr[2];
        lose <= ($urandom_range(99) < loss_percent);
        bus_noise <= {$urandom, $urandom};
    end

    // Request order check
    logic [11:0] expect_addr;
    int          grants;
    int          order_errors;
    int          done_pulses;

    always @(posedge clk) begin
        if (lane_rd_grant) begin
            if (lane_rd_addr != expect_addr) begin
                order_errors <= order_errors + 1;
            end
            expect_addr <= expect_addr + 12'd2;
            grants <= grants + 1;
        end
        if (done) begin
            done_pulses <= done_pulses + 1;
        end
    end

    // Cases
    logic [79:0] expect_values [0:9];
    logic [31:0] case_total [0:0];
    string       case_dir;
    int          passed = 0;
    int          failed = 0;

    task automatic check(input string what, input logic [79:0] seen, input logic [79:0] want, inout int errors);
        if (seen !== want) begin
            $display("  %s: got %h, want %h", what, seen, want);
            errors++;
        end
    endtask

    task automatic run_case(input int index);
        int errors;
        int cycles;
        logic [79:0] want_signs;
        errors = 0;
        for (int w = 0; w < 4096; w++) begin
            memory[w] = {$urandom, $urandom};
        end
        $readmemh($sformatf("%s/case_%0d.mem", case_dir, index), memory);
        $readmemh($sformatf("%s/case_%0d.expect", case_dir, index), expect_values);
        loss_percent = int'(expect_values[9]);
        @(negedge clk);
        start_sample = expect_values[0][12:0];
        slot = {2'($urandom_range(3)), expect_values[0][0]};
        expect_addr = {start_sample[12:2], start_sample[0]};
        grants = 0;
        order_errors = 0;
        done_pulses = 0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 0;
        while (!done && cycles < 5000) begin
            @(negedge clk);
            cycles++;
        end
        if (!done) begin
            $display("  no done after %0d cycles", cycles);
            errors++;
        end
        repeat (20) @(negedge clk);
        want_signs = expect_values[6];
        check("payload", 80'(payload), expect_values[1], errors);
        check("crc field", 80'(crc_field), expect_values[2], errors);
        check("crc ok", 80'(crc_ok), expect_values[3], errors);
        check("h_i", 80'(h_i), expect_values[4], errors);
        check("h_q", 80'(h_q), expect_values[5], errors);
        check("signs", signs, want_signs, errors);
        if (expect_values[7][0]) begin
            check("sent payload", 80'(payload), expect_values[8], errors);
            check("clean crc ok", 80'(crc_ok), 80'd1, errors);
        end
        check("words granted", 80'(grants), 80'(640 + int'(start_sample[1])), errors);
        check("request order errors", 80'(order_errors), 80'd0, errors);
        check("done pulses", 80'(done_pulses), 80'd1, errors);
        check("request after the last word", 80'(lane_rd_valid), 80'd0, errors);
        if (errors == 0) begin
            passed++;
            $display("case %0d: pass, start %0d, %0d cycles, loss %0d%%", index, start_sample, cycles, loss_percent);
        end else begin
            failed++;
            $display("case %0d: FAIL, start %0d", index, start_sample);
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases/lane";
        end
        $readmemh({case_dir, "/cases.hex"}, case_total);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (int index = 0; index < int'(case_total[0]); index++) begin
            run_case(index);
        end
        $display("lane: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "lane testbench failed");
        end
        $finish;
    end

endmodule
