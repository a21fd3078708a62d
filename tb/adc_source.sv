`timescale 1ns/1ps

// ADC stand-in: plays a case stream so that its first sample lands on sample 0
module adc_source #(
    parameter int DEPTH = 98304
) (
    input  logic       adc_clk,
    input  logic       adc_rst_n,
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic [9:0] adc_i,
    output logic [9:0] adc_q
);

    // Samples carry {adc_i, adc_q}; bit 20 marks a place the file did not fill.
    logic [20:0] stream [0:DEPTH-1];
    int          length = 0;
    int          index = 0;
    int          stored_total = 0;

    // A sample is stored from the third adc_clk edge after the ADC reset and
    // from the first adc_clk edge after the 16th core_clk edge after the core
    // reset, whichever is later.
    localparam int EDGES_TO_FIRST = 3;
    localparam int CORE_WAIT_EDGES = 16;
    int          adc_edges = 0;
    int          core_edges = 0;
    int          core_clk_edges = 0;
    bit          core_out_of_reset = 1'b0;
    bit          restart_pending = 1'b0;

    // a sample the chip must never store, far from any case value
    localparam logic [9:0] FILLER_I = 10'h1FF;
    localparam logic [9:0] FILLER_Q = 10'h200;

    initial begin
        adc_i = FILLER_I;
        adc_q = FILLER_Q;
        foreach (stream[i]) stream[i] = 21'h100000;
    end

    task automatic load(input string path);
        foreach (stream[i]) stream[i] = 21'h100000;
        $readmemh(path, stream);
        length = 0;
        while (length < DEPTH && !stream[length][20]) length++;
        if (length == 0) begin
            $display("BENCH FAIL no samples in %s", path);
            $finish;
        end
    endtask

    // The next sample stored becomes sample 0 of the stream again.
    task automatic restart();
        index = 0;
        restart_pending = 1'b1;
    endtask

    function automatic logic [19:0] sample_at(input int position);
        if (position < length) return stream[position][19:0];
        return 20'h0;
    endfunction

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_clk_edges = 0;
            core_out_of_reset = 1'b0;
        end else if (!core_out_of_reset) begin
            core_clk_edges++;
            if (core_clk_edges == CORE_WAIT_EDGES) begin
                core_out_of_reset = 1'b1;
                // the next adc_clk edge is the first one the core stores
                if (next_is_stored()) {adc_i, adc_q} = sample_at(restart_pending ? 0 : index);
            end
        end
    end

    function automatic bit next_is_stored();
        return adc_rst_n && core_out_of_reset && adc_edges + 1 >= EDGES_TO_FIRST;
    endfunction

    // the pin value changes 30 ns after the edge, inside the 58 ns budget
    always @(posedge adc_clk) begin
        adc_edges = adc_rst_n ? adc_edges + 1 : 0;
        core_edges = core_out_of_reset ? core_edges + 1 : 0;
        if (adc_edges >= EDGES_TO_FIRST && core_edges >= 1) begin
            if (restart_pending) begin
                index = 0;
                restart_pending = 1'b0;
            end
            if ({adc_i, adc_q} != sample_at(index)) begin
                $display("BENCH FAIL adc source at %0.1f ns: a stored edge carried the filler", $realtime);
                $finish;
            end
            index++;
            stored_total++;
        end
        #30;
        if (next_is_stored()) {adc_i, adc_q} = sample_at(restart_pending ? 0 : index);
        else {adc_i, adc_q} = {FILLER_I, FILLER_Q};
    end

endmodule
