// Unit test of mbist with bank_array and msg_fifo on the kit's SRAM models
// (FUNCTIONAL). +fault=bank, fifo_a or fifo_b makes one memory bit stuck at
// 1 and expects bist_fail. +fault=bank_last and fifo_last flip a bit that only
// the last read of bank 7 or of FIFO port B can see.
`timescale 1ns/1ps

module mbist_tb;

    localparam real CORE_HALF = 4.340;
    localparam real HOST_HALF = 20.000;

    logic core_clk = 1'b0;
    logic host_clk = 1'b0;
    logic core_rst_pad = 1'b0;

    initial begin
        #1.0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        #7.0;
        forever #(HOST_HALF) host_clk = ~host_clk;
    end

    logic        clk_core;
    logic        clk_host;
    logic        gclk_mbist;
    logic        gclk_fifo_wr;
    logic        rst_core_n;
    logic        rst_host_n;
    logic        host_in_reset_core;
    logic        core_in_reset_host;
    logic        core_ready;
    logic        en_mbist;
    logic        en_fifo_wr;

    logic [7:0]  bank_bist_en;
    logic        fifo_bist_en_a;
    logic        fifo_bist_en_b;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic        bank_compare;
    logic [63:0] bank_expect;
    logic        fifo_compare;
    logic [31:0] fifo_expect;
    logic [7:0]  bank_mismatch;
    logic        fifo_mismatch;
    logic        bist_done;
    logic        bist_fail;
    logic        bist_mode = 1'b1;

    clk_rst #(.LANES(4)) u_clk_rst (
        .core_clk           (core_clk),
        .adc_clk            (1'b0),
        .host_clk           (host_clk),
        .core_rst_n         (core_rst_pad),
        .adc_rst_n          (1'b0),
        .host_rst_n         (1'b1),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .en_detector        (1'b0),
        .en_sorter          (1'b0),
        .en_lane            (4'd0),
        .en_canceller       (1'b0),
        .en_sequencer       (1'b0),
        .en_config          (1'b0),
        .en_adc_pack        (1'b0),
        .en_fifo_wr         (en_fifo_wr),
        .en_mbist           (en_mbist),
        .en_host_rx         (1'b0),
        .en_host_tx         (1'b0),
        .clk_core           (clk_core),
        .clk_adc            (),
        .clk_host           (clk_host),
        .gclk_detector      (),
        .gclk_sorter        (),
        .gclk_lane          (),
        .gclk_canceller     (),
        .gclk_sequencer     (),
        .gclk_config        (),
        .gclk_adc_pack      (),
        .gclk_fifo_wr       (gclk_fifo_wr),
        .gclk_mbist         (gclk_mbist),
        .gclk_host_rx       (),
        .gclk_host_tx       (),
        .rst_core_n         (rst_core_n),
        .rst_adc_n          (),
        .rst_host_n         (rst_host_n),
        .host_in_reset_core (host_in_reset_core),
        .adc_in_reset_core  (),
        .core_in_reset_host (core_in_reset_host),
        .core_ready         (core_ready)
    );

    mbist dut (
        .clk            (gclk_mbist),
        .rst_n          (rst_core_n),
        .bist_mode      (bist_mode),
        .en_mbist       (en_mbist),
        .bank_bist_en   (bank_bist_en),
        .fifo_bist_en_a (fifo_bist_en_a),
        .fifo_bist_en_b (fifo_bist_en_b),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bank_compare   (bank_compare),
        .bank_expect    (bank_expect),
        .bank_mismatch  (bank_mismatch),
        .fifo_compare   (fifo_compare),
        .fifo_expect    (fifo_expect),
        .fifo_mismatch  (fifo_mismatch),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    bank_array #(.LANES(4)) u_bank_array (
        .clk_core           (clk_core),
        .gclk_detector      (clk_core),
        .gclk_lane          ({4{clk_core}}),
        .gclk_canceller     (clk_core),
        .rst_core_n         (rst_core_n),
        .scan_en            (1'b0),
        .adc_wr_valid       (1'b0),
        .adc_wr_addr        (12'd0),
        .adc_wr_data0       (64'd0),
        .adc_wr_data1       (64'd0),
        .adc_wr_done        (),
        .det_rd_valid       (1'b0),
        .det_rd_addr        (12'd0),
        .det_rd_grant       (),
        .det_rd_data        (),
        .det_rd_data_valid  (),
        .lane_rd_valid      (4'd0),
        .lane_rd_addr       (48'd0),
        .lane_slot          (12'd0),
        .lane_rd_grant      (),
        .lane_rd_data       (),
        .lane_rd_data_valid (),
        .can_rd_valid       (1'b0),
        .can_rd_addr        (12'd0),
        .can_rd_grant       (),
        .can_rd_data        (),
        .can_rd_data_valid  (),
        .can_wr_valid       (1'b0),
        .can_wr_addr        (12'd0),
        .can_wr_data        (128'd0),
        .bist_en            (bank_bist_en),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr),
        .bist_din           (bist_din),
        .bist_compare       (bank_compare),
        .bist_expect        (bank_expect),
        .bist_mismatch      (bank_mismatch)
    );

    logic        fifo_rd_valid;
    logic [31:0] fifo_rd_data;
    logic        fifo_wr_ready;
    logic [8:0]  fifo_room;

    msg_fifo u_msg_fifo (
        .clk_core           (clk_core),
        .gclk_fifo_wr       (gclk_fifo_wr),
        .rst_core_n         (rst_core_n),
        .host_in_reset_core (host_in_reset_core),
        .core_ready         (core_ready),
        .wr_valid           (1'b0),
        .wr_data            (32'd0),
        .wr_ready           (fifo_wr_ready),
        .room               (fifo_room),
        .en_fifo_wr         (en_fifo_wr),
        .clk_host           (clk_host),
        .rst_host_n         (rst_host_n),
        .core_in_reset_host (core_in_reset_host),
        .rd_valid           (fifo_rd_valid),
        .rd_data            (fifo_rd_data),
        .rd_ready           (1'b0),
        .bist_clk           (gclk_mbist),
        .bist_en_a          (fifo_bist_en_a),
        .bist_en_b          (fifo_bist_en_b),
        .bist_men           (bist_men),
        .bist_wen           (bist_wen),
        .bist_ren           (bist_ren),
        .bist_addr          (bist_addr[7:0]),
        .bist_din           (bist_din[31:0]),
        .bist_compare       (fifo_compare),
        .bist_expect        (fifo_expect),
        .bist_mismatch      (fifo_mismatch)
    );

    int errors = 0;

    // Stuck-at-1 cell: bank 5 row 300 bit 41, or FIFO row 77 bit 9 (the FIFO
    // fault shows only while its port is under test), or a bit flipped during
    // the final read element
    string fault;
    logic  fault_on = 1'b0;

    always @(negedge core_clk) begin
        if (fault_on && fault == "bank") begin
            u_bank_array.g_bank[5].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][41] = 1'b1;
        end
        if (fault_on && fault == "fifo_a" && fifo_bist_en_a) begin
            u_msg_fifo.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][9] = 1'b1;
        end
        if (fault_on && fault == "fifo_b" && fifo_bist_en_b) begin
            u_msg_fifo.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][9] = 1'b1;
        end
        if (fault_on && fault == "bank_last" && bank_bist_en[7] && dut.element == 3'd5) begin
            u_bank_array.g_bank[7].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][0] = 1'b1;
        end
        if (fault_on && fault == "fifo_last" && fifo_bist_en_b && dut.element == 3'd5) begin
            u_msg_fifo.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255][31] = 1'b1;
        end
    end

    // Access counts per SRAM, one SRAM at a time, a rest cycle after each access
    int accesses [10];
    int reads [10];
    int cycles = 0;
    int fail_cycle = -1;
    logic men_before = 1'b0;
    int back_to_back = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && !bist_done) begin
            cycles++;
        end
        if (bist_fail && fail_cycle < 0) begin
            fail_cycle = cycles;
        end
        if (rst_core_n && bist_men && men_before) begin
            if (back_to_back < 10) begin
                $display("ERROR: %t SRAM accessed in two cycles in a row", $realtime);
            end
            back_to_back++;
            errors++;
        end
        men_before = rst_core_n && bist_men;
        if (rst_core_n && bist_men) begin
            if ($countones({bank_bist_en, fifo_bist_en_a, fifo_bist_en_b}) != 1) begin
                $display("ERROR: %t BIST enables %b %b %b", $realtime, bank_bist_en, fifo_bist_en_a, fifo_bist_en_b);
                errors++;
            end
            for (int b = 0; b < 8; b++) begin
                if (bank_bist_en[b]) begin
                    accesses[b]++;
                    reads[b] += int'(bist_ren);
                end
            end
            if (fifo_bist_en_a) begin
                accesses[8]++;
                reads[8] += int'(bist_ren);
            end
            if (fifo_bist_en_b) begin
                accesses[9]++;
                reads[9] += int'(bist_ren);
            end
        end
    end

    initial begin
        if (!$value$plusargs("fault=%s", fault)) begin
            fault = "none";
        end
        #200;
        core_rst_pad = 1'b1;
        fault_on = (fault != "none");
        wait (bist_done);
        repeat (10) @(posedge clk_core);

        for (int m = 0; m < 10; m++) begin
            if (accesses[m] != ((m < 8) ? 5120 : 2560) || reads[m] != ((m < 8) ? 2560 : 1280)) begin
                $display("ERROR: SRAM %0d had %0d accesses and %0d reads", m, accesses[m], reads[m]);
                errors++;
            end
        end
        if (fault == "none" && bist_fail) begin
            $display("ERROR: bist_fail without a fault");
            errors++;
        end
        if (fault != "none" && !bist_fail) begin
            $display("ERROR: fault %s not found", fault);
            errors++;
        end
        if (en_mbist) begin
            $display("ERROR: BIST clock still enabled after done");
            errors++;
        end
        if (back_to_back > 10) begin
            $display("%0d back-to-back accesses in all, the first 10 shown", back_to_back);
        end
        $display("fault %s: bist_done after %0d cycles, bist_fail %b (first at cycle %0d)", fault, cycles, bist_fail, fail_cycle);
        if (errors == 0) begin
            $display("PASS mbist_tb fault=%s", fault);
        end else begin
            $display("FAIL mbist_tb fault=%s: %0d errors", fault, errors);
        end
        $finish;
    end

    initial begin
        #1_500_000;
        $display("FAIL mbist_tb: watchdog");
        $finish;
    end

endmodule
