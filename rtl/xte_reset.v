// Reset synchronizer and distribution stages of one clock domain.
module xte_reset (
    input  clk,
    input  reset_in_n,
    output reset_out_n
);

wire synchronized_n;
reg  tree_stage_1;
reg  tree_stage_2;

xte_sync #(
    .WIDTH (1)
) u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synchronized_n)
);

// DISTRIBUTION
always @(posedge clk) begin
    tree_stage_1 <= synchronized_n;
    tree_stage_2 <= tree_stage_1;
end

assign reset_out_n = tree_stage_2;

endmodule
