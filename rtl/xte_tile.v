// Correlator tile for TILE_LAGS lags of the four product types.
module xte_tile #(
    parameter TILE_LAGS = 5
) (
    input             core_clk,
    input             rst_n,

    input      [23:0] thru_in_a,
    input      [23:0] thru_in_b,
    input             thru_in_sos,
    input             thru_in_eos,
    input      [4:0]  thru_in_ctx,
    input      [23:0] cur_in_a,
    input      [23:0] cur_in_b,
    input             cur_in_sos,
    input             cur_in_eos,
    input      [23:0] del_in_a,
    input      [23:0] del_in_b,

    output reg [23:0] thru_out_a,
    output reg [23:0] thru_out_b,
    output reg        thru_out_sos,
    output reg        thru_out_eos,
    output reg [4:0]  thru_out_ctx,
    output     [23:0] cur_out_a,
    output     [23:0] cur_out_b,
    output            cur_out_sos,
    output            cur_out_eos,
    output     [23:0] del_out_a,
    output     [23:0] del_out_b,

    input             drain_shift,
    output     [31:0] drain_data,

    input             scan_en,
    input      [3:0]  scan_in,
    output     [3:0]  scan_out
);

localparam WORDS = 4 * TILE_LAGS;
localparam DEL_BITS = 6 * (TILE_LAGS + 4);

genvar lag_index;
genvar kind;

// PASS-THROUGH
always @(posedge core_clk) begin
    thru_out_a <= thru_in_a;
    thru_out_b <= thru_in_b;
    thru_out_ctx <= thru_in_ctx;
end

always @(posedge core_clk) begin
    if (!rst_n) begin
        thru_out_sos <= 1'b0;
        thru_out_eos <= 1'b0;
    end
    else begin
        thru_out_sos <= thru_in_sos;
        thru_out_eos <= thru_in_eos;
    end
end

// CURRENT WORD
reg [23:0] cur_a;
reg [23:0] cur_b;
reg        cur_sos;
reg        cur_eos;

always @(posedge core_clk) begin
    cur_a <= cur_in_a;
    cur_b <= cur_in_b;
end

always @(posedge core_clk) begin
    if (!rst_n) begin
        cur_sos <= 1'b0;
        cur_eos <= 1'b0;
    end
    else begin
        cur_sos <= cur_in_sos;
        cur_eos <= cur_in_eos;
    end
end

assign cur_out_a = cur_a;
assign cur_out_b = cur_b;
assign cur_out_sos = cur_sos;
assign cur_out_eos = cur_eos;

// DELAYED WINDOW
// Sample j of the window (j = -TILE_LAGS to 3) sits at bits 6(j + TILE_LAGS).
// The newest word enters at the top and older samples move down one word, so
// only the samples that a lag or the east port reads are held.
reg [DEL_BITS-1:0] del_a;
reg [DEL_BITS-1:0] del_b;

always @(posedge core_clk) begin
    del_a <= {del_in_a, del_a[DEL_BITS-1:24]};
    del_b <= {del_in_b, del_b[DEL_BITS-1:24]};
end

assign del_out_a = del_a[23:0];
assign del_out_b = del_b[23:0];

// SECTOR CONTROL
reg sos_p;
reg eos_p;
reg in_sector;
reg eos_a;

always @(posedge core_clk) begin
    if (!rst_n) begin
        sos_p <= 1'b0;
        eos_p <= 1'b0;
        eos_a <= 1'b0;
    end
    else begin
        sos_p <= cur_sos;
        eos_p <= cur_eos;
        eos_a <= eos_p;
    end
end

always @(posedge core_clk) begin
    if (!rst_n)
        in_sector <= 1'b0;
    else if (sos_p)
        in_sector <= 1'b1;
    else if (eos_p)
        in_sector <= 1'b0;
end

wire acc_enable = sos_p | in_sector;
wire drain_enable = eos_a | drain_shift;

// LAG COLUMNS
// Word w = kind * TILE_LAGS + lag of the drain chain sits at bits 32w, and
// the word above the last one is zero.
wire [32*(WORDS+1)-1:0] drain_chain;

assign drain_chain[32*WORDS +: 32] = 32'b0;

generate
    for (lag_index = 0; lag_index < TILE_LAGS; lag_index = lag_index + 1) begin : lag
        wire acc_clk;
        wire drain_clk;

        xte_clock_gate u_acc_gate (
            .clk         (core_clk),
            .enable      (acc_enable),
            .test_enable (scan_en),
            .gated_clk   (acc_clk)
        );

        xte_clock_gate u_drain_gate (
            .clk         (core_clk),
            .enable      (drain_enable),
            .test_enable (scan_en),
            .gated_clk   (drain_clk)
        );

        // Kinds 0 to 3 are aa, bb, ab and ba.
        for (kind = 0; kind < 4; kind = kind + 1) begin : product
            localparam WORD = kind * TILE_LAGS + lag_index;

            wire [23:0] x_word = (kind == 0 || kind == 2) ? cur_a : cur_b;
            wire [23:0] y_word = (kind == 0 || kind == 3) ? del_a[6*(TILE_LAGS-lag_index) +: 24] : del_b[6*(TILE_LAGS-lag_index) +: 24];

            // Product sum
            wire [13:0] tree_sum;
            wire [13:0] tree_carry;
            reg  [13:0] pair_sum;
            reg  [13:0] pair_carry;

            xte_tile_product_sum u_product_sum (
                .x     (x_word),
                .y     (y_word),
                .sum   (tree_sum),
                .carry (tree_carry)
            );

            always @(posedge core_clk) begin
                pair_sum <= tree_sum;
                pair_carry <= tree_carry;
            end

            // Accumulate
            // Flipping bit 13 of the sum word removes the offset of 8192 when
            // it is sign-extended. A start of sector clears the old total, so
            // the first word loads.
            reg  [31:0] acc;
            wire [31:0] acc_base = acc & {32{~sos_p}};
            wire [13:0] sum_offset = pair_sum ^ 14'h2000;
            wire [31:0] fold_sum;
            wire [31:0] fold_carry;

            xte_tile_counter_row #(
                .WIDTH (32)
            ) u_fold (
                .a     (acc_base),
                .b     ({{18{sum_offset[13]}}, sum_offset}),
                .c     ({18'b0, pair_carry}),
                .sum   (fold_sum),
                .carry (fold_carry)
            );

            always @(posedge acc_clk)
                acc <= fold_sum + fold_carry;

            // Capture and drain
            reg [31:0] drain;

            always @(posedge drain_clk) begin
                if (eos_a)
                    drain <= acc;
                else
                    drain <= drain_chain[32*(WORD+1) +: 32];
            end

            assign drain_chain[32*WORD +: 32] = drain;
        end
    end
endgenerate

assign drain_data = drain_chain[31:0];

// SCAN
assign scan_out = 4'b0;

endmodule
