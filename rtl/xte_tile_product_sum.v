// Sum of four signed 6 x 6 products as a 14-bit carry-save pair.
module xte_tile_product_sum (
    input  [23:0] x,
    input  [23:0] y,
    output [13:0] sum,
    output [13:0] carry
);

genvar shift;
genvar phase;

// PARTIAL PRODUCTS
// Baugh-Wooley rows with the sign-weighted bits inverted. The four product
// constants (-7936 in all) are replaced by a single 256 in row 0, which keeps
// every row non-negative and makes sum + carry equal the dot product plus
// 8192, always below 2^14.
wire [24*14-1:0] rows_0;

generate
    for (shift = 0; shift < 6; shift = shift + 1) begin : row
        for (phase = 0; phase < 4; phase = phase + 1) begin : product
            wire [5:0] sign_invert = (shift == 5) ? 6'b011111 : 6'b100000;
            wire [5:0] bits = (x[6*phase +: 6] & {6{y[6*phase + shift]}}) ^ sign_invert;
            wire [13:0] shifted = {8'b0, bits} << shift;

            if (shift == 0 && phase == 0) begin : offset
                assign rows_0[0 +: 14] = shifted | 14'h0100;
            end
            else begin : plain
                assign rows_0[(4*shift+phase)*14 +: 14] = shifted;
            end
        end
    end
endgenerate

// COUNTER TREE
wire [16*14-1:0] rows_1;
wire [11*14-1:0] rows_2;
wire [8*14-1:0]  rows_3;
wire [6*14-1:0]  rows_4;
wire [4*14-1:0]  rows_5;
wire [3*14-1:0]  rows_6;
wire [2*14-1:0]  rows_7;

xte_tile_counter_level #(.ROWS(24), .WIDTH(14)) u_level_1 (.rows_in(rows_0), .rows_out(rows_1));
xte_tile_counter_level #(.ROWS(16), .WIDTH(14)) u_level_2 (.rows_in(rows_1), .rows_out(rows_2));
xte_tile_counter_level #(.ROWS(11), .WIDTH(14)) u_level_3 (.rows_in(rows_2), .rows_out(rows_3));
xte_tile_counter_level #(.ROWS(8),  .WIDTH(14)) u_level_4 (.rows_in(rows_3), .rows_out(rows_4));
xte_tile_counter_level #(.ROWS(6),  .WIDTH(14)) u_level_5 (.rows_in(rows_4), .rows_out(rows_5));
xte_tile_counter_level #(.ROWS(4),  .WIDTH(14)) u_level_6 (.rows_in(rows_5), .rows_out(rows_6));
xte_tile_counter_level #(.ROWS(3),  .WIDTH(14)) u_level_7 (.rows_in(rows_6), .rows_out(rows_7));

assign sum = rows_7[0 +: 14];
assign carry = rows_7[14 +: 14];

endmodule
