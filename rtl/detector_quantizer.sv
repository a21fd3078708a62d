// Four-bit quantizer of one residual part, scaled by the detector shift
module detector_quantizer (
    input  logic [15:0] value,
    input  logic [3:0]  shift,
    output logic [3:0]  level
);

    logic signed [15:0] scaled;
    logic               overflow;

    assign scaled = $signed(value) >>> shift;
    assign overflow = (scaled[15:3] != {13{scaled[15]}});
    assign level = overflow ? {scaled[15], {3{~scaled[15]}}} : scaled[3:0];

endmodule
