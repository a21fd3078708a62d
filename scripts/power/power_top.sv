`timescale 1ns/1ps

// Power run: the chip testbench with an activity dump over whole steps
module power_top;

    kinsale_tb u_bench ();

    localparam int STEP_SAMPLES = 4096;
    localparam int STEP_CYCLES = 61440;

    int    first_step = 0;
    int    steps = 2;
    real   from_ns = 0.0;
    int    cycles = 0;
    string dump = "activity.vcd";
    bit    measuring = 1'b0;

    realtime window_start;
    realtime window_end;

    task automatic open_window();
        $dumpfile(dump);
        $dumpvars(0, u_bench.dut);
        measuring = 1'b1;
        window_start = $realtime;
        $display("POWER window_start_ns %0.3f", window_start);
    endtask

    task automatic close_window();
        measuring = 1'b0;
        window_end = $realtime;
        $display("POWER window_end_ns %0.3f", window_end);
        $display("POWER window_ns %0.3f", window_end - window_start);
    endtask

    // The simulation starts two-state with the resets already low, so a
    // register whose clock is gated off never sees its asynchronous reset and
    // keeps its initial value. A short pulse before the first clock edge gives the
    // reset edge that a four-state simulator sees at power-up.
    initial begin
        #0.1;
        u_bench.core_rst_n = 1'b1;
        u_bench.adc_rst_n = 1'b1;
        u_bench.host_rst_n = 1'b1;
        #0.1;
        u_bench.core_rst_n = 1'b0;
        u_bench.adc_rst_n = 1'b0;
        u_bench.host_rst_n = 1'b0;
    end

    // A step window starts at the deadline of the step before the first one
    // measured, so it holds exactly the detection, groups and idle time of
    // each measured step. A run without steps (BIST) takes a cycle window.
    initial begin
        void'($value$plusargs("power_first_step=%d", first_step));
        void'($value$plusargs("power_steps=%d", steps));
        void'($value$plusargs("power_from_ns=%f", from_ns));
        void'($value$plusargs("power_cycles=%d", cycles));
        void'($value$plusargs("power_dump=%s", dump));
        $display("POWER window_cycles %0d", cycles > 0 ? cycles : steps * STEP_CYCLES);

        if (cycles > 0) begin
            #(from_ns);
            @(posedge u_bench.core_clk);
            open_window();
            repeat (cycles) @(posedge u_bench.core_clk);
            close_window();
        end else begin
            while (u_bench.case_steps == 0) @(posedge u_bench.adc_clk);
            $display("POWER case_steps %0d", u_bench.case_steps);

            // By default the window holds the last judged steps, so that the
            // dump, which cannot be stopped, runs for as short a time as possible.
            if (first_step == 0) first_step = u_bench.case_steps - steps;
            $display("POWER first_step %0d", first_step);
            if (first_step < 1 || first_step + steps > u_bench.case_steps) begin
                $display("POWER FAIL steps %0d to %0d are not all judged steps of a %0d-step case", first_step,
                         first_step + steps - 1, u_bench.case_steps);
                $finish;
            end
            while (u_bench.u_adc.index < (first_step + 1) * STEP_SAMPLES) @(posedge u_bench.adc_clk);
            open_window();
            while (u_bench.u_adc.index < (first_step + steps + 1) * STEP_SAMPLES) @(posedge u_bench.adc_clk);
            close_window();
        end
    end

endmodule

// Clock edges of one SRAM port inside the window, by the state of its enables
module power_sram_port #(
    parameter string PORT = "A_"
) (
    input logic clk,
    input logic men,
    input logic wen,
    input logic ren
);

    longint edges [8];

    initial foreach (edges[i]) edges[i] = 0;

    always @(posedge clk)
        if (power_top.measuring) edges[{men, wen, ren}]++;

    // state index is {MEN, WEN, REN}
    final
        $display("POWER sram %m %s %0d %0d %0d %0d %0d %0d %0d %0d", PORT, edges[0], edges[1], edges[2], edges[3],
                 edges[4], edges[5], edges[6], edges[7]);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_port #(.PORT("A_")) u_power_a (
    .clk (A_CLK),
    .men (A_MEN),
    .wen (A_WEN),
    .ren (A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_port #(.PORT("A_BIST_")) u_power_a_bist (
    .clk (A_BIST_CLK),
    .men (A_BIST_MEN),
    .wen (A_BIST_WEN),
    .ren (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_port #(.PORT("A_")) u_power_a (
    .clk (A_CLK),
    .men (A_MEN),
    .wen (A_WEN),
    .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_port #(.PORT("A_BIST_")) u_power_a_bist (
    .clk (A_BIST_CLK),
    .men (A_BIST_MEN),
    .wen (A_BIST_WEN),
    .ren (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_port #(.PORT("B_")) u_power_b (
    .clk (B_CLK),
    .men (B_MEN),
    .wen (B_WEN),
    .ren (B_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_port #(.PORT("B_BIST_")) u_power_b_bist (
    .clk (B_BIST_CLK),
    .men (B_BIST_MEN),
    .wen (B_BIST_WEN),
    .ren (B_BIST_REN)
);
