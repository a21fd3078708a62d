// Scan output multiplexer in front of a shared output pad
module scan_mux (
    input  logic func_in,
    input  logic test_mode,
    output logic out
);

    logic scan_out;

    // The tie is replaced by the last flop of the chain when the chains are
    // stitched after synthesis.
    (* keep *)
    sg13g2_tielo u_tie (
        .L_LO (scan_out)
    );

    (* keep *)
    sg13g2_mux2_1 u_mux (
        .A0 (func_in),
        .A1 (scan_out),
        .S  (test_mode),
        .X  (out)
    );

endmodule
