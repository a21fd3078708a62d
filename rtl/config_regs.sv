// Configuration and status registers, answered in-band
//
// Each packet from the crossing is executed in one cycle and leaves an answer
// that waits for the sequencer's FIFO arbitration. The next packet is taken
// only once the answer has gone, so answers keep the packets' order.
module config_regs #(
    parameter int LANES = 4
) (
    input  logic        gclk_config,
    input  logic        rst_core_n,

    // Packets and answers
    input  logic        pkt_valid,
    input  logic [39:0] pkt_data,
    output logic        pkt_ready,
    input  logic        pkt_pending,
    output logic        ans_valid,
    output logic [31:0] ans_word0,
    output logic [31:0] ans_word1,
    input  logic        ans_ready,
    output logic        en_config,

    // Settings
    output logic        control_enable,
    output logic        round2_enable,
    output logic [3:0]  det_shift,
    output logic [23:0] det_threshold,

    // Status from the sequencer
    input  logic [15:0] step_count,
    input  logic        busy,
    input  logic        in_round2,
    input  logic [31:0] packets_ok,
    input  logic [31:0] crc_fail,
    input  logic [31:0] msg_dropped,
    input  logic [31:0] deadline_miss
);

    localparam logic [7:0]  CMD_WRITE = 8'h57;
    localparam logic [7:0]  CMD_READ  = 8'h52;
    localparam logic [31:0] CHIP_ID   = 32'h4B53_0001;

    localparam logic [1:0] STATUS_OK          = 2'd0;
    localparam logic [1:0] STATUS_UNKNOWN_REG = 2'd1;
    localparam logic [1:0] STATUS_BAD_COMMAND = 2'd2;

    logic [7:0]  command;
    logic [7:0]  address;
    logic [23:0] value;
    logic        is_write;
    logic        is_read;
    logic        writable;
    logic        known;
    logic [31:0] read_value;
    logic [31:0] write_value;
    logic [1:0]  status;
    logic        execute;

    assign command  = pkt_data[39:32];
    assign address  = pkt_data[31:24];
    assign value    = pkt_data[23:0];
    assign is_write = (command == CMD_WRITE);
    assign is_read  = (command == CMD_READ);
    assign known    = (address <= 8'h09);
    assign writable = (address == 8'h01) || (address == 8'h02) || (address == 8'h03);

    // Register read
    always_comb begin
        case (address)
            8'h00:   read_value = CHIP_ID;
            8'h01:   read_value = {30'd0, round2_enable, control_enable};
            8'h02:   read_value = {28'd0, det_shift};
            8'h03:   read_value = {8'd0, det_threshold};
            8'h04:   read_value = {14'd0, in_round2, busy, step_count};
            8'h05:   read_value = packets_ok;
            8'h06:   read_value = crc_fail;
            8'h07:   read_value = msg_dropped;
            8'h08:   read_value = deadline_miss;
            8'h09:   read_value = LANES;
            default: read_value = 32'd0;
        endcase
    end

    // Value a write leaves in the register
    always_comb begin
        case (address)
            8'h01:   write_value = {30'd0, value[1:0]};
            8'h02:   write_value = {28'd0, value[3:0]};
            default: write_value = {8'd0, value[23:0]};
        endcase
    end

    always_comb begin
        if (!is_write && !is_read) begin
            status = STATUS_BAD_COMMAND;
        end else if (!known || (is_write && !writable)) begin
            status = STATUS_UNKNOWN_REG;
        end else begin
            status = STATUS_OK;
        end
    end

    assign pkt_ready = ~ans_valid;
    assign execute   = pkt_valid & ~ans_valid;
    assign en_config = pkt_pending | ans_valid;

    // Settings
    always_ff @(posedge gclk_config or negedge rst_core_n) begin
        if (!rst_core_n) begin
            control_enable <= 1'b0;
            round2_enable  <= 1'b1;
            det_shift      <= 4'd5;
            det_threshold  <= 24'h00_4000;
        end else if (execute && is_write && status == STATUS_OK) begin
            case (address)
                8'h01: begin
                    control_enable <= value[0];
                    round2_enable  <= value[1];
                end
                8'h02:   det_shift     <= value[3:0];
                default: det_threshold <= value[23:0];
            endcase
        end
    end

    // Answer
    logic [1:0]  ans_status;
    logic [7:0]  ans_command;
    logic [7:0]  ans_address;
    logic [31:0] ans_data;

    always_ff @(posedge gclk_config or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ans_valid   <= 1'b0;
            ans_status  <= 2'd0;
            ans_command <= 8'd0;
            ans_address <= 8'd0;
            ans_data    <= 32'd0;
        end else if (execute) begin
            ans_valid   <= 1'b1;
            ans_status  <= status;
            ans_command <= command;
            ans_address <= address;
            if (status != STATUS_OK) begin
                ans_data <= 32'd0;
            end else if (is_write) begin
                ans_data <= write_value;
            end else begin
                ans_data <= read_value;
            end
        end else if (ans_ready) begin
            ans_valid <= 1'b0;
        end
    end

    assign ans_word0 = {4'h2, 2'b00, ans_status, ans_command, ans_address, 8'h00};
    assign ans_word1 = ans_data;

endmodule
