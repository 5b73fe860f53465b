// One level of a carry-save reduction tree.
module xte_tile_counter_level #(
    parameter ROWS = 24,
    parameter WIDTH = 14
) (
    input  [ROWS*WIDTH-1:0]                       rows_in,
    output [(2 * (ROWS / 3) + ROWS % 3)*WIDTH-1:0] rows_out
);

localparam GROUPS = ROWS / 3;
localparam SPARE = ROWS % 3;

genvar group;
genvar spare;

// COUNTER ROWS
generate
    for (group = 0; group < GROUPS; group = group + 1) begin : counter
        xte_tile_counter_row #(
            .WIDTH (WIDTH)
        ) u_row (
            .a     (rows_in[(3*group)*WIDTH +: WIDTH]),
            .b     (rows_in[(3*group+1)*WIDTH +: WIDTH]),
            .c     (rows_in[(3*group+2)*WIDTH +: WIDTH]),
            .sum   (rows_out[(2*group)*WIDTH +: WIDTH]),
            .carry (rows_out[(2*group+1)*WIDTH +: WIDTH])
        );
    end
endgenerate

// SPARE ROWS
generate
    for (spare = 0; spare < SPARE; spare = spare + 1) begin : pass
        assign rows_out[(2*GROUPS+spare)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+spare)*WIDTH +: WIDTH];
    end
endgenerate

endmodule
