// Asynchronous 32-word packet FIFO with flop storage and Gray pointers, read a whole packet at a time.
module xte_async_fifo #(
    parameter WIDTH = 33,
    parameter RELEASE_WORDS = 16   // a packet without its last word is released at this many words
) (
    input              scan_en,

    // WRITE SIDE
    input              write_clk,
    input              write_clear,
    input              write_enable,
    input  [WIDTH-1:0] write_data,     // bit WIDTH-1 marks the last word of a packet
    output [5:0]       write_free,
    output             write_drained,  // every written word has been read

    // READ SIDE
    input              read_clk,
    input              read_clear,
    input              read_enable,
    output [WIDTH-1:0] read_data,
    output             read_empty,     // no word may be read now
    output             read_idle       // no written word is waiting
);

    localparam DEPTH = 32;

    // WRITE POINTER
    reg  [5:0] write_binary;
    reg  [5:0] write_gray;
    wire [5:0] write_binary_next = write_binary + 6'd1;

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 6'd0;
            write_gray <= 6'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[5:1]};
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
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin : read_gray_to_binary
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
    wire [DEPTH-1:0]       storage_last;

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
            assign storage_last[entry] = data[WIDTH-1];
        end
    endgenerate

    // WRITE POINTER INTO READ DOMAIN
    wire [5:0] write_gray_synced;
    wire [5:0] write_binary_seen;

    xte_sync #(
        .WIDTH (6)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign write_binary_seen[5] = write_gray_synced[5];

    generate
        for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin : write_gray_to_binary
            assign write_binary_seen[bit_index] = write_binary_seen[bit_index + 1] ^ write_gray_synced[bit_index];
        end
    endgenerate

    // READ POINTER
    reg  [5:0] read_binary;
    reg        read_in_packet;
    wire [5:0] read_binary_next = read_binary + 6'd1;

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 6'd0;
            read_gray <= 6'd0;
            read_in_packet <= 1'b0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[5:1]};
            read_in_packet <= !read_data[WIDTH-1];
        end
    end

    // PACKET RELEASE
    // The write pointer crosses one word at a time, and a packet is started only once the words it shows
    // hold a last word, so a packet's words are all readable from its first. Entry i lies between the
    // pointers when the write pointer has passed it once more than the read pointer.
    reg  [DEPTH-1:0] visible;
    integer          position;

    always @(*) begin
        for (position = 0; position < DEPTH; position = position + 1)
            visible[position] = write_binary_seen[5] ^ (position[4:0] < write_binary_seen[4:0]) ^ read_binary[5] ^ (position[4:0] < read_binary[4:0]);
    end

    wire [5:0] words_visible = write_binary_seen - read_binary;
    wire       packet_ready = |(visible & storage_last) || (words_visible >= RELEASE_WORDS);
    wire       word_waiting = (read_gray != write_gray_synced);

    assign read_empty = !word_waiting || (!read_in_packet && !packet_ready);
    assign read_idle = !word_waiting;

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
