// Row of 3:2 counters.
module xte_tile_counter_row #(
    parameter WIDTH = 14
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

// The carry out of the top bit is dropped, so the caller must either keep
// its total below 2^WIDTH or want the result modulo 2^WIDTH.
wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

assign sum = a ^ b ^ c;
assign carry = {majority, 1'b0};

endmodule
