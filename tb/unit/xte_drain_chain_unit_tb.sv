module xte_drain_chain_unit_tb;

parameter TILE_LAGS = 4;
parameter SECTORS = 8;
parameter SEED = 1;

localparam WORDS = 4 * TILE_LAGS;
localparam LAGS = 8 * TILE_LAGS;

logic core_clk = 1'b0;
logic rst_n = 1'b0;
logic scan_en = 1'b0;

always #5 core_clk = ~core_clk;

// FEEDER
logic [23:0] smp_in_a = '0;
logic [23:0] smp_in_b = '0;
logic        smp_in_sos = 1'b0;
logic        smp_in_eos = 1'b0;
logic [4:0]  smp_in_ctx = '0;
logic        skew_write = 1'b0;
logic [4:0]  skew_index = '0;
logic [4:0]  skew_write_data = '0;
logic [4:0]  skew_read_data;
logic [15:0] counts [0:3];

logic [23:0] thru_a [0:8];
logic [23:0] thru_b [0:8];
logic        thru_sos [0:8];
logic        thru_eos [0:8];
logic [4:0]  thru_ctx [0:8];
logic [23:0] cur_a [0:8];
logic [23:0] cur_b [0:8];
logic        cur_sos [0:8];
logic        cur_eos [0:8];
logic [23:0] del_a [0:8];
logic [23:0] del_b [0:8];
logic        sector_end;
logic [4:0]  sector_ctx;
logic [2:0]  sector_shift;
logic        sector_overlong;
logic [255:0] tile_drain_data;
logic [7:0]  tile_drain_shift;

xte_feeder u_feeder (
    .core_clk (core_clk), .rst_n (rst_n), .scan_en (scan_en),
    .smp_in_a (smp_in_a), .smp_in_b (smp_in_b), .smp_in_sos (smp_in_sos), .smp_in_eos (smp_in_eos), .smp_in_ctx (smp_in_ctx),
    .cfg_avg_shift (3'd2), .cfg_max_len (19'd262144),
    .skew_write (skew_write), .skew_index (skew_index), .skew_write_data (skew_write_data),
    .skew_read_index (5'd0), .skew_read_data (skew_read_data),
    .thru_a (thru_a[0]), .thru_b (thru_b[0]), .thru_sos (thru_sos[0]), .thru_eos (thru_eos[0]), .thru_ctx (thru_ctx[0]),
    .cur_a (cur_a[0]), .cur_b (cur_b[0]), .cur_sos (cur_sos[0]), .cur_eos (cur_eos[0]),
    .del_a (del_a[0]), .del_b (del_b[0]),
    .sector_end (sector_end), .sector_ctx (sector_ctx), .sector_shift (sector_shift), .sector_overlong (sector_overlong),
    .count_orphan_end (counts[0]), .count_restart (counts[1]), .count_short (counts[2]), .count_overlong (counts[3])
);

// TILES
genvar k;
generate
    for (k = 0; k < 8; k++) begin : tile
        logic [3:0] scan_out;
        xte_tile #(.TILE_LAGS (TILE_LAGS)) u_tile (
            .core_clk (core_clk), .rst_n (rst_n),
            .thru_in_a (thru_a[k]), .thru_in_b (thru_b[k]), .thru_in_sos (thru_sos[k]), .thru_in_eos (thru_eos[k]), .thru_in_ctx (thru_ctx[k]),
            .cur_in_a (cur_a[k]), .cur_in_b (cur_b[k]), .cur_in_sos (cur_sos[k]), .cur_in_eos (cur_eos[k]),
            .del_in_a (del_a[k]), .del_in_b (del_b[k]),
            .thru_out_a (thru_a[k+1]), .thru_out_b (thru_b[k+1]), .thru_out_sos (thru_sos[k+1]), .thru_out_eos (thru_eos[k+1]), .thru_out_ctx (thru_ctx[k+1]),
            .cur_out_a (cur_a[k+1]), .cur_out_b (cur_b[k+1]), .cur_out_sos (cur_sos[k+1]), .cur_out_eos (cur_eos[k+1]),
            .del_out_a (del_a[k+1]), .del_out_b (del_b[k+1]),
            .drain_shift (tile_drain_shift[k]), .drain_data (tile_drain_data[32*k +: 32]),
            .scan_en (scan_en), .scan_in (4'b0), .scan_out (scan_out)
        );
    end
endgenerate

// DRAIN
logic         avg_snap_req = 1'b0;
logic [5:0]   avg_snap_addr = '0;
logic         avg_snap_gnt;
logic         avg_snap_rvalid;
logic         pkt_snap_gnt;
logic         pkt_snap_rvalid;
logic [255:0] snap_rdata;
logic         slot_ready;
logic [2:0]   slot_index;
logic [4:0]   slot_ctx;
logic [2:0]   slot_shift;
logic         slot_overlong;
logic [15:0]  slot_seq;
logic         slot_release = 1'b0;
logic [32*(64/WORDS)-1:0] slot_descriptor;
logic [15:0]  count_dropped;
logic [15:0]  next_sequence;

xte_drain #(.TILE_LAGS (TILE_LAGS)) u_drain (
    .core_clk (core_clk), .rst_n (rst_n), .scan_en (scan_en),
    .sector_end (sector_end), .sector_ctx (sector_ctx), .sector_shift (sector_shift), .sector_overlong (sector_overlong),
    .tile_drain_data (tile_drain_data), .tile_drain_shift (tile_drain_shift),
    .avg_snap_req (avg_snap_req), .avg_snap_addr (avg_snap_addr), .avg_snap_gnt (avg_snap_gnt), .avg_snap_rvalid (avg_snap_rvalid),
    .pkt_snap_req (1'b0), .pkt_snap_addr (6'd0), .pkt_snap_gnt (pkt_snap_gnt), .pkt_snap_rvalid (pkt_snap_rvalid),
    .snap_rdata (snap_rdata),
    .slot_ready (slot_ready), .slot_index (slot_index), .slot_ctx (slot_ctx), .slot_shift (slot_shift),
    .slot_overlong (slot_overlong), .slot_seq (slot_seq), .slot_release (slot_release),
    .slot_descriptor (slot_descriptor), .count_dropped (count_dropped), .next_sequence (next_sequence)
);

// REFERENCE
// The aligned stream is taken where it enters tile 0, and every lag is summed
// with plain multiplication.
int          errors = 0;
int          position = 0;
int          sector_first = 0;
logic signed [5:0] stream_a [int];
logic signed [5:0] stream_b [int];
logic [32*4*LAGS-1:0] expected [$];
int          sectors_checked = 0;

task automatic fail(string what);
    errors++;
    if (errors <= 10)
        $display("ERROR at %0t: %s", $time, what);
endtask

function automatic logic signed [5:0] sample(ref logic signed [5:0] stream [int], input int n);
    return stream.exists(n) ? stream[n] : 6'sd0;
endfunction

always @(negedge core_clk) begin
    if (rst_n) begin
        if (cur_sos[0])
            sector_first = position;
        for (int p = 0; p < 4; p++) begin
            stream_a[position + p] = cur_a[0][6*p +: 6];
            stream_b[position + p] = cur_b[0][6*p +: 6];
        end
        position += 4;
        if (cur_eos[0]) begin
            logic [32*4*LAGS-1:0] values;
            for (int lag = 0; lag < LAGS; lag++) begin
                int aa;
                int bb;
                int ab;
                int ba;
                aa = 0;
                bb = 0;
                ab = 0;
                ba = 0;
                for (int n = sector_first; n < position; n++) begin
                    aa += sample(stream_a, n) * sample(stream_a, n - lag);
                    bb += sample(stream_b, n) * sample(stream_b, n - lag);
                    ab += sample(stream_a, n) * sample(stream_b, n - lag);
                    ba += sample(stream_b, n) * sample(stream_a, n - lag);
                end
                values[32*lag +: 32] = aa;
                values[32*(LAGS+lag) +: 32] = bb;
                values[32*(2*LAGS+lag) +: 32] = ab;
                values[32*(3*LAGS+lag) +: 32] = ba;
            end
            expected.push_back(values);
        end
    end
end

// AVERAGING STAND-IN
initial begin
    @(posedge rst_n);
    forever begin
        @(posedge core_clk);
        if (slot_ready) begin
            logic [32*4*LAGS-1:0] values;
            values = expected.pop_front();
            for (int w = 0; w < WORDS; w++) begin
                avg_snap_req <= 1'b1;
                avg_snap_addr <= 6'(int'(slot_index) * WORDS + w);
                do @(posedge core_clk); while (!avg_snap_gnt);
                avg_snap_req <= 1'b0;
                do @(posedge core_clk); while (!avg_snap_rvalid);
                // word w is type w / TILE_LAGS at lag TILE_LAGS x tile + w % TILE_LAGS
                for (int t = 0; t < 8; t++) begin
                    logic [31:0] value;
                    value = values[32*((w / TILE_LAGS) * LAGS + TILE_LAGS * t + w % TILE_LAGS) +: 32];
                    if (snap_rdata[32*t +: 32] !== value)
                        fail($sformatf("word %0d tile %0d: %h expected %h", w, t, snap_rdata[32*t +: 32], value));
                end
            end
            sectors_checked++;
            slot_release <= 1'b1;
            @(posedge core_clk);
            slot_release <= 1'b0;
            @(posedge core_clk);
        end
    end
end

// STIMULUS
task automatic word(logic sos, logic eos);
    @(negedge core_clk);
    smp_in_a = 24'($urandom);
    smp_in_b = 24'($urandom);
    smp_in_sos = sos;
    smp_in_eos = eos;
    smp_in_ctx = 5'($urandom_range(0, 3));
endtask

initial begin
    void'($urandom(SEED));
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
        @(negedge core_clk);
        skew_write = 1'b1;
        skew_index = 5'(c);
        skew_write_data = 5'($urandom);
    end
    @(negedge core_clk);
    skew_write = 1'b0;
    repeat (40) word(1'b0, 1'b0);
    for (int s = 0; s < SECTORS; s++) begin
        int length;
        length = $urandom_range(1024, 1100);
        for (int i = 0; i < length; i++)
            word(i == 0, i == length - 1);
        repeat ($urandom_range(0, 3)) word(1'b0, 1'b0);
    end
    repeat (200) word(1'b0, 1'b0);
    $display("TILE_LAGS %0d: %0d sectors checked", TILE_LAGS, sectors_checked);
    if (sectors_checked != SECTORS)
        fail("sectors missing");
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule
