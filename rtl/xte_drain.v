// Drain of the tile results into the snapshot ring, with the snapshot port arbiter.
module xte_drain #(
    parameter TILE_LAGS = 5
) (
    input                     core_clk,
    input                     rst_n,
    input                     scan_en,

    input                     sector_end,
    input      [4:0]          sector_ctx,
    input      [2:0]          sector_shift,
    input                     sector_overlong,

    input      [255:0]        tile_drain_data,
    output     [7:0]          tile_drain_shift,

    input                     avg_snap_req,
    input      [5:0]          avg_snap_addr,
    output                    avg_snap_gnt,
    output reg                avg_snap_rvalid,
    input                     pkt_snap_req,
    input      [5:0]          pkt_snap_addr,
    output                    pkt_snap_gnt,
    output reg                pkt_snap_rvalid,
    output     [255:0]        snap_rdata,

    output                    slot_ready,
    output     [2:0]          slot_index,
    output     [4:0]          slot_ctx,
    output     [2:0]          slot_shift,
    output                    slot_overlong,
    output     [15:0]         slot_seq,
    input                     slot_release,
    output     [32*SLOTS-1:0] slot_descriptor,

    output reg [15:0]         count_dropped,
    output reg [15:0]         next_sequence
);

localparam WORDS = 4 * TILE_LAGS;
localparam SLOTS = 64 / WORDS;

// Steps count cycles after the end leaves the feeder. Tile 7 shows word 0 in
// step 11, so the shift window runs from step 10 at the root, and the last
// word reaches the request register at the end of step WORDS + 11.
localparam       SHIFT_END = WORDS + 8;
localparam       STEP_END = WORDS + 11;
localparam       SLOT_END = SLOTS - 1;
localparam [4:0] SHIFT_FIRST = 5'd9;
localparam [4:0] SHIFT_LAST = SHIFT_END[4:0];
localparam [4:0] LAST_STEP = STEP_END[4:0];
localparam [2:0] LAST_SLOT = SLOT_END[2:0];
localparam [5:0] SLOT_WORDS = WORDS[5:0];

genvar tile;
genvar slot;

// SLOT RING
reg  [SLOTS-1:0] slot_full;
reg  [2:0]       fill_slot;
reg  [2:0]       head_slot;
wire [7:0]       full_by_index = {{(8-SLOTS){1'b0}}, slot_full};
wire             ring_full = full_by_index[fill_slot];
wire             drain_start = sector_end & ~ring_full;
wire             drain_drop = sector_end & ring_full;

// DRAIN SCHEDULE
reg       drain_busy;
reg [4:0] drain_step;
reg       shift_root;
reg       collect_window;
reg       write_now;
wire      drain_done = drain_busy & (drain_step == LAST_STEP);

always @(posedge core_clk) begin
    if (!rst_n) begin
        drain_busy <= 1'b0;
        drain_step <= 5'd0;
    end
    else if (drain_start) begin
        drain_busy <= 1'b1;
        drain_step <= 5'd1;
    end
    else if (drain_busy) begin
        drain_busy <= ~drain_done;
        drain_step <= drain_step + 5'd1;
    end
end

always @(posedge core_clk) begin
    if (!rst_n) begin
        shift_root <= 1'b0;
        collect_window <= 1'b0;
        write_now <= 1'b0;
    end
    else begin
        shift_root <= drain_busy & (drain_step >= SHIFT_FIRST) & (drain_step <= SHIFT_LAST);
        collect_window <= shift_root;
        write_now <= collect_window;
    end
end

// TILE COLUMNS
// The shift register above each tile also gates the collection register
// beside it, which loads in exactly the cycles of the shift. The shift
// registers are identical, so each is marked to keep synthesis from merging
// them into one.
wire [255:0] collected;

generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tile_column
        reg        shift;
        reg [31:0] collect;
        wire       collect_clk;

        (* keep *)
        always @(posedge core_clk) begin
            if (!rst_n)
                shift <= 1'b0;
            else
                shift <= shift_root;
        end

        xte_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (shift),
            .test_enable (scan_en),
            .gated_clk   (collect_clk)
        );

        always @(posedge collect_clk)
            collect <= tile_drain_data[32*tile +: 32];

        assign tile_drain_shift[tile] = shift;
        assign collected[32*tile +: 32] = collect;
    end
endgenerate

// SNAPSHOT PORT
// Reads are refused from the cycle the end leaves the feeder, so no read can
// take the request register while the drain writes.
wire refuse = sector_end | drain_busy;

assign avg_snap_gnt = avg_snap_req & ~refuse;
assign pkt_snap_gnt = pkt_snap_req & ~avg_snap_req & ~refuse;

reg         sram_enable;
reg         sram_write;
reg [5:0]   sram_address;
reg [255:0] sram_write_data;
wire        data_clk;
wire [5:0]  slot_base = fill_slot * SLOT_WORDS;

always @(posedge core_clk) begin
    if (!rst_n) begin
        sram_enable <= 1'b0;
        sram_write <= 1'b0;
    end
    else begin
        sram_enable <= write_now | avg_snap_gnt | pkt_snap_gnt;
        sram_write <= write_now;
    end
end

always @(posedge core_clk) begin
    if (write_now)
        sram_address <= sram_write ? sram_address + 6'd1 : slot_base;
    else if (avg_snap_req)
        sram_address <= avg_snap_addr;
    else
        sram_address <= pkt_snap_addr;
end

xte_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
);

always @(posedge data_clk)
    sram_write_data <= collected;

xte_sram_64x256 u_snapshot (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (snap_rdata)
);

// READ VALID
reg avg_read_1;
reg avg_read_2;
reg pkt_read_1;
reg pkt_read_2;

always @(posedge core_clk) begin
    if (!rst_n) begin
        avg_read_1 <= 1'b0;
        avg_read_2 <= 1'b0;
        avg_snap_rvalid <= 1'b0;
        pkt_read_1 <= 1'b0;
        pkt_read_2 <= 1'b0;
        pkt_snap_rvalid <= 1'b0;
    end
    else begin
        avg_read_1 <= avg_snap_gnt;
        avg_read_2 <= avg_read_1;
        avg_snap_rvalid <= avg_read_2;
        pkt_read_1 <= pkt_snap_gnt;
        pkt_read_2 <= pkt_read_1;
        pkt_snap_rvalid <= pkt_read_2;
    end
end

// RING POINTERS
wire [2:0] fill_next = (fill_slot == LAST_SLOT) ? 3'd0 : fill_slot + 3'd1;
wire [2:0] head_next = (head_slot == LAST_SLOT) ? 3'd0 : head_slot + 3'd1;

always @(posedge core_clk) begin
    if (!rst_n) begin
        fill_slot <= 3'd0;
        head_slot <= 3'd0;
    end
    else begin
        if (drain_done)
            fill_slot <= fill_next;
        if (slot_release)
            head_slot <= head_next;
    end
end

// DESCRIPTORS
// A slot turns full after its last write, so it is never read half written.
wire [25*SLOTS-1:0] slot_fields;

generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : descriptor
        reg [24:0] fields;

        always @(posedge core_clk) begin
            if (!rst_n)
                fields <= 25'b0;
            else if (drain_start && fill_slot == slot)
                fields <= {next_sequence, sector_overlong, sector_shift, sector_ctx};
        end

        always @(posedge core_clk) begin
            if (!rst_n)
                slot_full[slot] <= 1'b0;
            else if (drain_done && fill_slot == slot)
                slot_full[slot] <= 1'b1;
            else if (slot_release && head_slot == slot)
                slot_full[slot] <= 1'b0;
        end

        assign slot_fields[25*slot +: 25] = fields;
        assign slot_descriptor[32*slot +: 32] = {fields[24:9], 6'b0, slot_full[slot], fields[8:0]};
    end
endgenerate

wire [24:0] head_fields = slot_fields[25*head_slot +: 25];

assign slot_ready = full_by_index[head_slot];
assign slot_index = head_slot;
assign slot_seq = head_fields[24:9];
assign slot_overlong = head_fields[8];
assign slot_shift = head_fields[7:5];
assign slot_ctx = head_fields[4:0];

// SEQUENCE AND DROPS
always @(posedge core_clk) begin
    if (!rst_n) begin
        next_sequence <= 16'd0;
        count_dropped <= 16'd0;
    end
    else begin
        if (sector_end)
            next_sequence <= next_sequence + 16'd1;
        if (drain_drop & ~&count_dropped)
            count_dropped <= count_dropped + 16'd1;
    end
end

endmodule
