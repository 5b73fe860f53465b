// Behavioural model of the ICG cell for unit tests.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

reg enable_latch;

always @(*) begin
    if (!CLK)
        enable_latch = ENA | SE;
end

assign GCLK = CLK & enable_latch;

endmodule
