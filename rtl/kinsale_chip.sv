// Kinsale-SIC die: signal and supply pads around the core
module kinsale_chip (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       adc_clk,
    input  logic [9:0] adc_i,
    input  logic       test_mode,
    input  logic [9:0] adc_q,
    input  logic       adc_rst_n,
    input  logic       scan_en,
    input  logic       bist_mode,
    input  logic       host_clk,
    input  logic       host_rst_n,
    input  logic [7:0] host_in_data,
    input  logic       host_in_valid,
    output logic       host_in_credit,
    output logic [7:0] host_out_data,
    output logic       host_out_valid,
    input  logic       host_out_credit,
    output logic       bist_done,
    output logic       bist_fail
);

    // Core-side pad nets
    logic       core_clk_in;
    logic       core_rst_n_in;
    logic       adc_clk_in;
    logic [9:0] adc_i_in;
    logic       test_mode_in;
    logic [9:0] adc_q_in;
    logic       adc_rst_n_in;
    logic       scan_en_in;
    logic       bist_mode_in;
    logic       host_clk_in;
    logic       host_rst_n_in;
    logic [7:0] host_in_data_in;
    logic       host_in_valid_in;
    logic       host_in_credit_out;
    logic [7:0] host_out_data_out;
    logic       host_out_valid_out;
    logic       host_out_credit_in;
    logic       bist_done_out;
    logic       bist_fail_out;

    // Input pads
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_in)
    );

    sg13g2_IOPadIn u_pad_core_rst_n (
        .pad (core_rst_n),
        .p2c (core_rst_n_in)
    );

    sg13g2_IOPadIn u_pad_adc_clk (
        .pad (adc_clk),
        .p2c (adc_clk_in)
    );

    sg13g2_IOPadIn u_pad_adc_i_0 (
        .pad (adc_i[0]),
        .p2c (adc_i_in[0])
    );

    sg13g2_IOPadIn u_pad_adc_i_1 (
        .pad (adc_i[1]),
        .p2c (adc_i_in[1])
    );

    sg13g2_IOPadIn u_pad_adc_i_2 (
        .pad (adc_i[2]),
        .p2c (adc_i_in[2])
    );

    sg13g2_IOPadIn u_pad_adc_i_3 (
        .pad (adc_i[3]),
        .p2c (adc_i_in[3])
    );

    sg13g2_IOPadIn u_pad_adc_i_4 (
        .pad (adc_i[4]),
        .p2c (adc_i_in[4])
    );

    sg13g2_IOPadIn u_pad_adc_i_5 (
        .pad (adc_i[5]),
        .p2c (adc_i_in[5])
    );

    sg13g2_IOPadIn u_pad_adc_i_6 (
        .pad (adc_i[6]),
        .p2c (adc_i_in[6])
    );

    sg13g2_IOPadIn u_pad_adc_i_7 (
        .pad (adc_i[7]),
        .p2c (adc_i_in[7])
    );

    sg13g2_IOPadIn u_pad_adc_i_8 (
        .pad (adc_i[8]),
        .p2c (adc_i_in[8])
    );

    sg13g2_IOPadIn u_pad_adc_i_9 (
        .pad (adc_i[9]),
        .p2c (adc_i_in[9])
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    sg13g2_IOPadIn u_pad_adc_q_0 (
        .pad (adc_q[0]),
        .p2c (adc_q_in[0])
    );

    sg13g2_IOPadIn u_pad_adc_q_1 (
        .pad (adc_q[1]),
        .p2c (adc_q_in[1])
    );

    sg13g2_IOPadIn u_pad_adc_q_2 (
        .pad (adc_q[2]),
        .p2c (adc_q_in[2])
    );

    sg13g2_IOPadIn u_pad_adc_q_3 (
        .pad (adc_q[3]),
        .p2c (adc_q_in[3])
    );

    sg13g2_IOPadIn u_pad_adc_q_4 (
        .pad (adc_q[4]),
        .p2c (adc_q_in[4])
    );

    sg13g2_IOPadIn u_pad_adc_q_5 (
        .pad (adc_q[5]),
        .p2c (adc_q_in[5])
    );

    sg13g2_IOPadIn u_pad_adc_q_6 (
        .pad (adc_q[6]),
        .p2c (adc_q_in[6])
    );

    sg13g2_IOPadIn u_pad_adc_q_7 (
        .pad (adc_q[7]),
        .p2c (adc_q_in[7])
    );

    sg13g2_IOPadIn u_pad_adc_q_8 (
        .pad (adc_q[8]),
        .p2c (adc_q_in[8])
    );

    sg13g2_IOPadIn u_pad_adc_q_9 (
        .pad (adc_q[9]),
        .p2c (adc_q_in[9])
    );

    sg13g2_IOPadIn u_pad_adc_rst_n (
        .pad (adc_rst_n),
        .p2c (adc_rst_n_in)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    sg13g2_IOPadIn u_pad_bist_mode (
        .pad (bist_mode),
        .p2c (bist_mode_in)
    );

    sg13g2_IOPadIn u_pad_host_clk (
        .pad (host_clk),
        .p2c (host_clk_in)
    );

    sg13g2_IOPadIn u_pad_host_rst_n (
        .pad (host_rst_n),
        .p2c (host_rst_n_in)
    );

    sg13g2_IOPadIn u_pad_host_in_data_0 (
        .pad (host_in_data[0]),
        .p2c (host_in_data_in[0])
    );

    sg13g2_IOPadIn u_pad_host_in_data_1 (
        .pad (host_in_data[1]),
        .p2c (host_in_data_in[1])
    );

    sg13g2_IOPadIn u_pad_host_in_data_2 (
        .pad (host_in_data[2]),
        .p2c (host_in_data_in[2])
    );

    sg13g2_IOPadIn u_pad_host_in_data_3 (
        .pad (host_in_data[3]),
        .p2c (host_in_data_in[3])
    );

    sg13g2_IOPadIn u_pad_host_in_data_4 (
        .pad (host_in_data[4]),
        .p2c (host_in_data_in[4])
    );

    sg13g2_IOPadIn u_pad_host_in_data_5 (
        .pad (host_in_data[5]),
        .p2c (host_in_data_in[5])
    );

    sg13g2_IOPadIn u_pad_host_in_data_6 (
        .pad (host_in_data[6]),
        .p2c (host_in_data_in[6])
    );

    sg13g2_IOPadIn u_pad_host_in_data_7 (
        .pad (host_in_data[7]),
        .p2c (host_in_data_in[7])
    );

    sg13g2_IOPadIn u_pad_host_in_valid (
        .pad (host_in_valid),
        .p2c (host_in_valid_in)
    );

    sg13g2_IOPadIn u_pad_host_out_credit (
        .pad (host_out_credit),
        .p2c (host_out_credit_in)
    );

    // Output pads
    sg13g2_IOPadOut16mA u_pad_host_in_credit (
        .pad (host_in_credit),
        .c2p (host_in_credit_out)
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_0 (
        .pad (host_out_data[0]),
        .c2p (host_out_data_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_1 (
        .pad (host_out_data[1]),
        .c2p (host_out_data_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_2 (
        .pad (host_out_data[2]),
        .c2p (host_out_data_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_3 (
        .pad (host_out_data[3]),
        .c2p (host_out_data_out[3])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_4 (
        .pad (host_out_data[4]),
        .c2p (host_out_data_out[4])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_5 (
        .pad (host_out_data[5]),
        .c2p (host_out_data_out[5])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_6 (
        .pad (host_out_data[6]),
        .c2p (host_out_data_out[6])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_data_7 (
        .pad (host_out_data[7]),
        .c2p (host_out_data_out[7])
    );

    sg13g2_IOPadOut16mA u_pad_host_out_valid (
        .pad (host_out_valid),
        .c2p (host_out_valid_out)
    );

    sg13g2_IOPadOut16mA u_pad_bist_done (
        .pad (bist_done),
        .c2p (bist_done_out)
    );

    sg13g2_IOPadOut16mA u_pad_bist_fail (
        .pad (bist_fail),
        .c2p (bist_fail_out)
    );

    // Supply pads, joined to the rings by the flow
    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_w0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e0 ();

    kinsale_core u_core (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_in),
        .adc_clk         (adc_clk_in),
        .adc_i           (adc_i_in),
        .test_mode       (test_mode_in),
        .adc_q           (adc_q_in),
        .adc_rst_n       (adc_rst_n_in),
        .scan_en         (scan_en_in),
        .bist_mode       (bist_mode_in),
        .host_clk        (host_clk_in),
        .host_rst_n      (host_rst_n_in),
        .host_in_data    (host_in_data_in),
        .host_in_valid   (host_in_valid_in),
        .host_in_credit  (host_in_credit_out),
        .host_out_data   (host_out_data_out),
        .host_out_valid  (host_out_valid_out),
        .host_out_credit (host_out_credit_in),
        .bist_done       (bist_done_out),
        .bist_fail       (bist_fail_out)
    );

endmodule
