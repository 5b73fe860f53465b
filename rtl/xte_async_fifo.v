// Asynchronous 32-word FIFO with flop storage, Gray pointers and a published write pointer.
module xte_async_fifo #(
    parameter WIDTH = 33
) (
    input              scan_en,

    // WRITE SIDE
    input              write_clk,
    input              write_clear,
    input              write_enable,
    input              write_publish,  // make every word up to this one visible to the reader
    input  [WIDTH-1:0] write_data,
    output [5:0]       write_free,
    output             write_drained,  // every written word has been read

    // READ SIDE
    input              read_clk,
    input              read_clear,
    input              read_enable,
    output [WIDTH-1:0] read_data,
    output             read_empty
);

    localparam DEPTH = 32;

    // WRITE POINTERS
    reg  [5:0] write_binary;
    reg  [5:0] publish_gray;
    wire [5:0] write_binary_next = write_binary + 6'd1;
    wire [5:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[5:1]};

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 6'd0;
            publish_gray <= 6'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            if (write_publish)
                publish_gray <= write_gray_next;
        end
    end

    // READ POINTER INTO WRITE DOMAIN
    reg  [5:0] read_gray;
    wire [5:0] read_gray_synced;
    reg  [5:0] read_binary_synced;
    wire [5:0] read_binary_converted;

    xte_sync #(
        .WIDTH (6)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    assign read_binary_converted[5] = read_gray_synced[5];

    genvar bit_index;
    generate
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin : gray_to_binary
            assign read_binary_converted[bit_index] = read_binary_converted[bit_index + 1] ^ read_gray_synced[bit_index];
        end
    endgenerate

    always @(posedge write_clk)
        read_binary_synced <= read_binary_converted;

    wire [5:0] write_used = write_binary - read_binary_synced;

    assign write_free = 6'd32 - write_used;
    assign write_drained = (write_used == 6'd0);

    // STORAGE
    // One clock gate per word replaces a load-enable multiplexer on every storage flop.
    wire [WIDTH*DEPTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : word
            wire            gated_clk;
            reg [WIDTH-1:0] data;

            xte_clock_gate u_gate (
                .clk         (write_clk),
                .enable      (write_enable && (write_binary[4:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= write_data;

            assign storage[entry*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // READ POINTERS
    reg  [5:0] read_binary;
    wire [5:0] read_binary_next = read_binary + 6'd1;
    wire [5:0] publish_gray_synced;

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[5:1]};
        end
    end

    xte_sync #(
        .WIDTH (6)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (publish_gray),
        .data_out (publish_gray_synced)
    );

    assign read_empty = (read_gray == publish_gray_synced);
    // READ SELECT
    reg [WIDTH-1:0] selected;
    integer         index;

    always @(*) begin
        selected = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            selected = selected | (storage[index*WIDTH +: WIDTH] & {WIDTH{read_binary[4:0] == index[4:0]}});
    end

    assign read_data = selected;

endmodule
