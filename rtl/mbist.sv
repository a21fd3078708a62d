// March C- memory BIST, one SRAM at a time
//
// After a core reset with bist_mode high the controller runs March C- on
// banks 0 to 7, then on the FIFO through port A and then through port B.
// It accesses the SRAM under test in every other cycle, which halves its
// power against back-to-back accesses. Every read is checked by the collar
// beside the SRAM, the FIFO's on DOUT in the next cycle and a bank's on its
// capture register a cycle later, and any mismatch sets the sticky fail flag.
module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_mode,
    output logic        en_mbist,

    // SRAM BIST ports
    output logic [7:0]  bank_bist_en,
    output logic        fifo_bist_en_a,
    output logic        fifo_bist_en_b,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic [63:0] bist_din,
    output logic        bank_compare,
    output logic [63:0] bank_expect,
    input  logic [7:0]  bank_mismatch,
    output logic        fifo_compare,
    output logic [31:0] fifo_expect,
    input  logic        fifo_mismatch,

    output logic        bist_done,
    output logic        bist_fail
);

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [3:0] FIFO_PORT_A  = 4'd8;
    localparam logic [3:0] FIFO_PORT_B  = 4'd9;
    localparam logic [3:0] FLUSH        = 4'd10;

    logic [3:0] target;
    logic [2:0] element;
    logic [8:0] address;
    logic       second_op;
    logic [1:0] gap_count;
    logic       rest_cycle;
    logic       read_q;
    logic       read_q2;
    logic       expect_q;
    logic       expect_q2;

    logic       testing;
    logic       two_ops;
    logic       descending;
    logic       next_descending;
    logic       op_read;
    logic [8:0] last_address;
    logic       at_end;
    logic       op_last;

    assign testing         = (gap_count == 2'd0) & (target != FLUSH) & ~rest_cycle;
    assign two_ops         = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending      = (element == 3'd3) || (element == 3'd4);
    assign next_descending = (element == 3'd2) || (element == 3'd3);
    assign op_read         = (element != 3'd0) && !second_op;
    assign last_address    = (target >= FIFO_PORT_A) ? 9'd255 : 9'd511;
    assign at_end          = descending ? (address == 9'd0) : (address == last_address);
    assign op_last         = ~two_ops | second_op;

    assign en_mbist = bist_mode & ~bist_done;

    // One access in two cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest_cycle <= 1'b1;
        end else begin
            rest_cycle <= ~rest_cycle;
        end
    end

    // Address and element stepping
    // Between two SRAMs the enable stays on the old one for two idle cycles,
    // because a bank compares its capture register two cycles after the
    // read. The new enable then rises one cycle before the first access, so
    // the SRAM's BIST clock mux switches while no access is requested.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target    <= 4'd0;
            element   <= 3'd0;
            address   <= 9'd0;
            second_op <= 1'b0;
            gap_count <= 2'd1;
        end else if (gap_count != 2'd0) begin
            gap_count <= gap_count - 2'd1;
            if (gap_count == 2'd2) begin
                target <= target + 4'd1;
            end
        end else if (testing) begin
            second_op <= ~op_last;
            if (op_last && at_end && element == LAST_ELEMENT) begin
                element   <= 3'd0;
                address   <= 9'd0;
                gap_count <= 2'd3;
            end else if (op_last && at_end) begin
                element <= element + 3'd1;
                address <= next_descending ? last_address : 9'd0;
            end else if (op_last && descending) begin
                address <= address - 9'd1;
            end else if (op_last) begin
                address <= address + 9'd1;
            end
        end
    end

    // Read check pipeline and result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q    <= 1'b0;
            read_q2   <= 1'b0;
            expect_q  <= 1'b0;
            expect_q2 <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            read_q    <= testing & op_read;
            read_q2   <= read_q;
            expect_q  <= ~element[0];
            expect_q2 <= expect_q;
            bist_fail <= bist_fail | (|bank_mismatch) | fifo_mismatch;
            if (target == FLUSH && !read_q && !read_q2) begin
                bist_done <= 1'b1;
            end
        end
    end

    // SRAM controls: one-hot enable, background from the element number
    // The enables are qualified by bist_mode, because the BIST port of the
    // SRAM under test replaces its functional port while enabled.
    for (genvar b = 0; b < 8; b++) begin : g_bank_en
        assign bank_bist_en[b] = bist_mode & (target == 4'(b));
    end

    assign fifo_bist_en_a = bist_mode & (target == FIFO_PORT_A);
    assign fifo_bist_en_b = bist_mode & (target == FIFO_PORT_B);
    assign bist_men       = testing;
    assign bist_ren       = testing & op_read;
    assign bist_wen       = testing & ~op_read;
    assign bist_addr      = address;
    assign bist_din       = {64{element[0]}};

    // The banks compare their capture register, the FIFO its DOUT
    assign bank_compare = read_q2 & (target < FIFO_PORT_A);
    assign bank_expect  = {64{expect_q2}};
    assign fifo_compare = read_q & (target >= FIFO_PORT_A);
    assign fifo_expect  = {32{expect_q}};

endmodule
