// Message FIFO from the core to the host clock
//
// Words go into the two-port SRAM from the core on port A and come out on
// port B in the host domain. The pointers cross as Gray codes through
// synchronizers. Either reset empties the FIFO: the other side clears its
// pointer synchronously when its reset flag rises, and every word read on the
// host side waits four host cycles so that a word fetched against a pointer
// disturbed by a core reset is dropped before it reaches the link.
module msg_fifo (
    // Core side
    input  logic        clk_core,
    input  logic        gclk_fifo_wr,
    input  logic        rst_core_n,
    input  logic        host_in_reset_core,
    input  logic        core_ready,
    input  logic        wr_valid,
    input  logic [31:0] wr_data,
    output logic        wr_ready,
    output logic [8:0]  room,
    output logic        en_fifo_wr,

    // Host side
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        core_in_reset_host,
    output logic        rd_valid,
    output logic [31:0] rd_data,
    input  logic        rd_ready,

    // Memory BIST
    input  logic        bist_clk,
    input  logic        bist_en_a,
    input  logic        bist_en_b,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic        bist_compare,
    input  logic [31:0] bist_expect,
    output logic        bist_mismatch
);

    logic [8:0]  wr_ptr;
    logic [8:0]  wr_gray;
    logic [8:0]  rd_ptr;
    logic [8:0]  rd_gray;
    logic [8:0]  rd_gray_core;
    logic [8:0]  wr_gray_host;
    logic        write;
    logic        fetch;
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    // Pointer synchronizers
    for (genvar b = 0; b < 9; b++) begin : g_sync
        sync_cell u_sync_rd (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_core[b])
        );

        sync_cell u_sync_wr (
            .clk   (clk_host),
            .rst_n (rst_host_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_host[b])
        );
    end

    // Core side fill level
    logic [8:0] rd_ptr_core;
    logic [8:0] used;
    logic       full;

    for (genvar b = 0; b < 9; b++) begin : g_gray_to_binary
        assign rd_ptr_core[b] = ^rd_gray_core[8:b];
    end

    assign used = wr_ptr - rd_ptr_core;
    assign full = used[8];

    // While the host is in reset, or just after a core reset, the FIFO shows
    // no room, so the sequencer starts no message. A word offered meanwhile is
    // taken and discarded, so a message cut by a host reset never resumes
    // halfway in the emptied FIFO.
    assign room       = (host_in_reset_core || !core_ready || full) ? 9'd0 : 9'd256 - used;
    assign wr_ready   = ~full | host_in_reset_core;
    assign write      = wr_valid & ~full & ~host_in_reset_core;
    assign en_fifo_wr = wr_valid | host_in_reset_core;

    always_ff @(posedge gclk_fifo_wr or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wr_ptr  <= 9'd0;
            wr_gray <= 9'd0;
        end else if (host_in_reset_core) begin
            wr_ptr  <= 9'd0;
            wr_gray <= 9'd0;
        end else if (write) begin
            wr_ptr  <= wr_ptr + 9'd1;
            wr_gray <= (wr_ptr + 9'd1) ^ ((wr_ptr + 9'd1) >> 1);
        end
    end

    // Host side fetch and hold
    logic       word_valid;
    logic [2:0] hold_count;
    logic       empty;
    logic       take;

    assign empty    = (rd_gray == wr_gray_host);
    assign rd_valid = word_valid & (hold_count == 3'd4) & ~core_in_reset_host;
    assign take     = rd_valid & rd_ready;
    assign fetch    = ~empty & (~word_valid | take) & ~core_in_reset_host;
    assign rd_data  = b_dout;

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            rd_ptr     <= 9'd0;
            rd_gray    <= 9'd0;
            word_valid <= 1'b0;
            hold_count <= 3'd0;
        end else if (core_in_reset_host) begin
            rd_ptr     <= 9'd0;
            rd_gray    <= 9'd0;
            word_valid <= 1'b0;
            hold_count <= 3'd0;
        end else if (fetch) begin
            rd_ptr     <= rd_ptr + 9'd1;
            rd_gray    <= (rd_ptr + 9'd1) ^ ((rd_ptr + 9'd1) >> 1);
            word_valid <= 1'b1;
            hold_count <= 3'd1;
        end else if (take) begin
            word_valid <= 1'b0;
            hold_count <= 3'd0;
        end else if (word_valid && hold_count != 3'd4) begin
            hold_count <= hold_count + 3'd1;
        end
    end

    // Message store
    sram_256x32_2p u_ram (
        .a_clk     (gclk_fifo_wr),
        .a_men     (write),
        .a_wen     (write),
        .a_ren     (1'b0),
        .a_addr    (wr_ptr[7:0]),
        .a_din     (wr_data),
        .a_dout    (a_dout),
        .b_clk     (clk_host),
        .b_men     (fetch),
        .b_wen     (1'b0),
        .b_ren     (fetch),
        .b_addr    (rd_ptr[7:0]),
        .b_din     (32'd0),
        .b_dout    (b_dout),
        .bist_clk  (bist_clk),
        .bist_en_a (bist_en_a),
        .bist_en_b (bist_en_b),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // BIST collar on the port under test
    bist_collar #(
        .W (32)
    ) u_collar (
        .clk      (bist_clk),
        .rst_n    (rst_core_n),
        .compare  (bist_compare),
        .expected (bist_expect),
        .dout     (bist_en_b ? b_dout : a_dout),
        .mismatch (bist_mismatch)
    );

endmodule
