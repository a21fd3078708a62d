// Configuration packet crossing from the host clock to the core clock
//
// Four packets are kept in host-domain flops and read in place by the core
// through Gray pointers. The core takes a packet only after it has been
// visible for four cycles with the host out of reset, so an entry that shows
// up because a host reset disturbed the write pointer is never applied. The
// entries have no reset: the pointers alone decide which are valid, and a
// host reset leaves unchanged an entry that the core may be reading.
module config_fifo #(
    parameter int W = 40
) (
    // Host side
    input  logic         clk_host,
    input  logic         gclk_host_rx,
    input  logic         rst_host_n,
    input  logic         core_in_reset_host,
    input  logic         wr_valid,
    input  logic [W-1:0] wr_data,
    output logic         wr_ready,

    // Core side
    input  logic         clk_core,
    input  logic         gclk_config,
    input  logic         rst_core_n,
    input  logic         host_in_reset_core,
    input  logic         core_ready,
    output logic         rd_valid,
    output logic [W-1:0] rd_data,
    input  logic         rd_ready,
    output logic         rd_pending
);

    logic [W-1:0] entry [4];
    logic [2:0]   wr_ptr;
    logic [2:0]   wr_gray;
    logic [2:0]   rd_ptr;
    logic [2:0]   rd_gray;
    logic [2:0]   rd_gray_host;
    logic [2:0]   wr_gray_core;

    // Pointer synchronizers
    for (genvar b = 0; b < 3; b++) begin : g_sync
        sync_cell u_sync_rd (
            .clk   (clk_host),
            .rst_n (rst_host_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_host[b])
        );

        sync_cell u_sync_wr (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_core[b])
        );
    end

    // Host side write
    logic full;
    logic write;

    assign full     = (wr_gray == {~rd_gray_host[2:1], rd_gray_host[0]});
    assign wr_ready = ~full & ~core_in_reset_host;
    assign write    = wr_valid & wr_ready;

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            wr_ptr  <= 3'd0;
            wr_gray <= 3'd0;
        end else if (core_in_reset_host) begin
            wr_ptr  <= 3'd0;
            wr_gray <= 3'd0;
        end else if (write) begin
            wr_ptr  <= wr_ptr + 3'd1;
            wr_gray <= (wr_ptr + 3'd1) ^ ((wr_ptr + 3'd1) >> 1);
        end
    end

    always_ff @(posedge gclk_host_rx) begin
        if (write) begin
            entry[wr_ptr[1:0]] <= wr_data;
        end
    end

    // Core side hold and read
    logic       listen;
    logic       not_empty;
    logic [2:0] hold_count;
    logic       take;

    assign listen     = core_ready & ~host_in_reset_core;
    assign not_empty  = (rd_gray != wr_gray_core);
    assign rd_valid   = listen & not_empty & (hold_count == 3'd4);
    assign take       = rd_valid & rd_ready;
    assign rd_data    = entry[rd_ptr[1:0]];
    assign rd_pending = (not_empty & core_ready) | host_in_reset_core;

    always_ff @(posedge gclk_config or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rd_ptr     <= 3'd0;
            rd_gray    <= 3'd0;
            hold_count <= 3'd0;
        end else if (host_in_reset_core) begin
            rd_ptr     <= 3'd0;
            rd_gray    <= 3'd0;
            hold_count <= 3'd0;
        end else if (take) begin
            rd_ptr     <= rd_ptr + 3'd1;
            rd_gray    <= (rd_ptr + 3'd1) ^ ((rd_ptr + 3'd1) >> 1);
            hold_count <= 3'd0;
        end else if (listen && not_empty && hold_count != 3'd4) begin
            hold_count <= hold_count + 3'd1;
        end
    end

endmodule
