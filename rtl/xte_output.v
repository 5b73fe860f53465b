// Output register at the east pins.
module xte_output (
    input             core_clk,
    input             rst_n,

    input      [23:0] thru_a,
    input      [23:0] thru_b,
    input             thru_sos,
    input             thru_eos,
    input      [4:0]  thru_ctx,

    output reg [23:0] smp_out_a,
    output reg [23:0] smp_out_b,
    output reg        smp_out_sos,
    output reg        smp_out_eos,
    output reg [4:0]  smp_out_ctx
);

always @(posedge core_clk) begin
    smp_out_a <= thru_a;
    smp_out_b <= thru_b;
    smp_out_ctx <= thru_ctx;
end

always @(posedge core_clk) begin
    if (!rst_n) begin
        smp_out_sos <= 1'b0;
        smp_out_eos <= 1'b0;
    end
    else begin
        smp_out_sos <= thru_sos;
        smp_out_eos <= thru_eos;
    end
end

endmodule
