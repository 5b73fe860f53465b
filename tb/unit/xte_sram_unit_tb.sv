module xte_sram_unit_tb;

logic core_clk = 1'b0;
int   errors = 0;
int   reads = 0;
logic done = 1'b0;

always #5 core_clk = ~core_clk;

xte_sram_unit_check #(.ADDRESS_BITS (6), .WIDTH (256)) u_snapshot (.clk (core_clk), .errors (errors), .reads (reads));
xte_sram_unit_check #(.ADDRESS_BITS (8), .WIDTH (128)) u_bank (.clk (core_clk), .errors (errors), .reads (reads));
xte_sram_unit_check #(.ADDRESS_BITS (8), .WIDTH (32)) u_template (.clk (core_clk), .errors (errors), .reads (reads));

// MACRO MODEL
// A write also reads the old word, and the output holds while the macro is idle.
logic [255:0] held;
logic [255:0] expect_old;
int           model_checks = 0;

always @(negedge core_clk) begin
    if (u_snapshot.request_enable && u_snapshot.request_write)
        expect_old = u_snapshot.model[u_snapshot.request_address];
end

always @(posedge core_clk) begin
    #1;
    if (u_snapshot.last_enable) begin
        model_checks++;
        if (u_snapshot.last_write && u_snapshot.macro_out !== expect_old) begin
            errors++;
            $display("ERROR: read during write did not return the old word");
        end
        held = u_snapshot.macro_out;
    end
    else if (model_checks > 0 && u_snapshot.macro_out !== held) begin
        errors++;
        $display("ERROR: macro output changed while idle");
    end
end

initial begin
    repeat (20000) @(posedge core_clk);
    $display("%0d reads checked, %0d macro cycles", reads, model_checks);
    if (reads < 10000)
        errors++;
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule

// One wrapper with a request register in front, as its callers have, and a
// reference memory. A read presented in cycle g shows its data from g + 3 on.
module xte_sram_unit_check #(
    parameter ADDRESS_BITS = 8,
    parameter WIDTH = 32
) (
    input clk,
    ref int errors,
    ref int reads
);

logic                    request_enable = 1'b0;
logic                    request_write = 1'b0;
logic [ADDRESS_BITS-1:0] request_address = '0;
logic [WIDTH-1:0]        request_data = '0;
logic [WIDTH-1:0]        read_data;
logic [WIDTH-1:0]        model [0:(1<<ADDRESS_BITS)-1];
logic [WIDTH-1:0]        expect_data [1:2];
logic [1:0]              expect_valid = '0;
logic                    last_enable = 1'b0;
logic                    last_write = 1'b0;
logic [WIDTH-1:0]        macro_out;
int                      cycle = 0;

generate
    if (WIDTH == 256) begin : wrap
        xte_sram_64x256 u_sram (.clk (clk), .enable (request_enable), .write (request_write),
                                .address (request_address), .write_data (request_data), .read_data (read_data));
        assign macro_out = u_sram.macro_data;
    end
    else if (WIDTH == 128) begin : wrap
        xte_sram_256x128 u_sram (.clk (clk), .enable (request_enable), .write (request_write),
                                 .address (request_address), .write_data (request_data), .read_data (read_data));
        assign macro_out = u_sram.macro_data;
    end
    else begin : wrap
        xte_sram_256x32 u_sram (.clk (clk), .enable (request_enable), .write (request_write),
                                .address (request_address), .write_data (request_data), .read_data (read_data));
        assign macro_out = u_sram.macro_data;
    end
endgenerate

initial
    for (int a = 0; a < (1 << ADDRESS_BITS); a++)
        model[a] = 'x;

logic [WIDTH-1:0]        last_read;
logic                    any_read = 1'b0;

// The request presented in cycle g is in the request register in g + 1.
always @(posedge clk) begin
    int pick;
    logic [WIDTH-1:0] data;
    cycle <= cycle + 1;
    last_enable <= request_enable;
    last_write <= request_write;
    if (request_enable && request_write)
        model[request_address] <= request_data;

    // expected read data, two cycles after the request register
    expect_valid <= {expect_valid[0], request_enable && !request_write};
    expect_data[1] <= model[request_address];
    expect_data[2] <= expect_data[1];

    pick = $urandom_range(0, 9);
    for (int w = 0; w < WIDTH; w += 32)
        data[w +: 32] = $urandom;
    request_enable <= (cycle > 64) ? pick < 6 : 1'b1;
    request_write <= (cycle > 64) ? pick < 2 : 1'b1;
    request_address <= (cycle > 64) ? ADDRESS_BITS'($urandom_range(0, 15)) : ADDRESS_BITS'(cycle);
    request_data <= data;
end

always @(negedge clk) begin
    if (expect_valid[1]) begin
        last_read = expect_data[2];
        any_read = 1'b1;
        reads++;
    end
    if (any_read && read_data !== last_read) begin
        errors++;
        if (errors < 10)
            $display("ERROR: %0d-bit wrapper read %h expected %h", WIDTH, read_data, last_read);
    end
end

endmodule
