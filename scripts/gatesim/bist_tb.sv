`timescale 1ns/1ps

// Memory BIST through the chip pins, with an activity dump over a chosen window
module bist_tb;

    localparam real CORE_NS = 8.68;
    localparam real ADC_NS = 130.2;
    localparam real HOST_NS = 40.0;
    localparam real CORE_RESET_NS = 100.0;
    localparam real HOST_RESET_NS = 330.0;
    localparam real ADC_RESET_NS = 1100.0;

    logic       core_clk = 1'b0;
    logic       adc_clk = 1'b0;
    logic       host_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       adc_rst_n = 1'b0;
    logic       host_rst_n = 1'b0;
    logic [9:0] adc_i = '0;
    logic [9:0] adc_q = '0;
    logic       host_in_credit;
    logic [7:0] host_out_data;
    logic       host_out_valid;
    logic       bist_done;
    logic       bist_fail;

    kinsale_chip dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .adc_clk         (adc_clk),
        .adc_i           (adc_i),
        .test_mode       (1'b0),
        .adc_q           (adc_q),
        .adc_rst_n       (adc_rst_n),
        .scan_en         (1'b0),
        .bist_mode       (1'b1),
        .host_clk        (host_clk),
        .host_rst_n      (host_rst_n),
        .host_in_data    (8'd0),
        .host_in_valid   (1'b0),
        .host_in_credit  (host_in_credit),
        .host_out_data   (host_out_data),
        .host_out_valid  (host_out_valid),
        .host_out_credit (1'b0),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail)
    );

    // The board clocks keep running and the ADC delivers noise, so the
    // activity holds everything that toggles on the line card during BIST.
    always #(CORE_NS / 2) core_clk = ~core_clk;
    always #(HOST_NS / 2) host_clk = ~host_clk;
    initial begin
        #(ADC_NS / 3);
        forever #(ADC_NS / 2) adc_clk = ~adc_clk;
    end

    always @(posedge adc_clk) begin
        adc_i <= #2 10'($urandom);
        adc_q <= #2 10'($urandom);
    end

    // bist_mode is high from power-up, the resets at their minimum lengths
    initial begin
        fork
            #(CORE_RESET_NS) core_rst_n = 1'b1;
            #(HOST_RESET_NS) host_rst_n = 1'b1;
            #(ADC_RESET_NS) adc_rst_n = 1'b1;
        join
    end

    // flags, every core cycle after the core reset
    longint   cycle = 0;
    realtime  fail_at = -1.0;
    realtime  done_at = -1.0;
    int       unknown = 0;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            cycle++;
            if (bist_done !== 1'b0 && bist_done !== 1'b1 || bist_fail !== 1'b0 && bist_fail !== 1'b1) begin
                if (unknown < 10) $display("BIST unknown %0.3f ns bist_done %b bist_fail %b", $realtime, bist_done,
                                           bist_fail);
                unknown++;
            end
            if (bist_fail === 1'b1 && fail_at < 0) fail_at = $realtime;
            if (bist_done === 1'b1 && done_at < 0) done_at = $realtime;
        end
    end

    // activity window: +dump=FILE +dump_from_ns=T +dump_to_ns=T ends the run at the window's end
    string dump_file;
    real   dump_from_ns = 0.0;
    real   dump_to_ns = 0.0;
    bit    dumping = 1'b0;

    initial begin
        if ($value$plusargs("dump=%s", dump_file)) begin
            void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
            void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
            #(dump_from_ns);
            $dumpfile(dump_file);
            $dumpvars(0, dut);
            dumping = 1'b1;
            $display("BIST window_start_ns %0.3f", $realtime);
            if (dump_to_ns > dump_from_ns) begin
                #(dump_to_ns - dump_from_ns);
                $dumpflush;
                $display("BIST window_end_ns %0.3f", $realtime);
                $display("BIST window_only");
                $finish;
            end
        end
    end

    // 2 x (8 x 512 x 10 + 2 x 256 x 10) cycles of March C- at one access in two, and a few between SRAMs
    longint limit = 120000;

    initial begin
        void'($value$plusargs("limit_cycles=%d", limit));
        wait (core_rst_n);
        while (done_at < 0 && cycle < limit) @(posedge core_clk);
        repeat (8) @(posedge core_clk);
        if (dumping) begin
            $dumpflush;
            $display("BIST window_end_ns %0.3f", $realtime);
        end
        $display("BIST result done %b fail %b done_ns %0.3f fail_ns %0.3f cycles %0d unknown %0d", bist_done,
                 bist_fail, done_at, fail_at, cycle, unknown);
        $finish;
    end

endmodule
