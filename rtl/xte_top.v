// Top level with the tile row, the sample path and the shared units.
module xte_top #(
    parameter TILE_LAGS = 5
) (
    input         core_clk,
    input         fab_clk,
    input         core_rst_n,
    input         fab_rst_n,
    input         scan_en,
    input  [4:0]  scan_in,
    output [4:0]  scan_out,

    input  [23:0] smp_in_a,
    input  [23:0] smp_in_b,
    input         smp_in_sos,
    input         smp_in_eos,
    input  [4:0]  smp_in_ctx,
    output [23:0] smp_out_a,
    output [23:0] smp_out_b,
    output        smp_out_sos,
    output        smp_out_eos,
    output [4:0]  smp_out_ctx,

    input  [31:0] pkt_in_data,
    input         pkt_in_last,
    input         pkt_in_valid,
    output        pkt_in_ready,
    output [31:0] pkt_out_data,
    output        pkt_out_last,
    output        pkt_out_valid,
    input         pkt_out_ready
);

localparam SLOTS = 64 / (4 * TILE_LAGS);

// RESETS
wire       core_reset_n;
wire       fab_reset_n;
wire [7:0] tile_rst_n;

xte_reset u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
);

xte_reset u_fab_reset (
    .clk         (fab_clk),
    .reset_in_n  (fab_rst_n),
    .reset_out_n (fab_reset_n)
);

// One register per tile, placed beside it. The copies are identical, so each
// is marked to keep synthesis from merging them.
genvar tile;

generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tile_reset
        reg copy;

        (* keep *)
        always @(posedge core_clk)
            copy <= core_reset_n;

        assign tile_rst_n[tile] = copy;
    end
endgenerate

// CONFIGURATION AND STATUS
wire [2:0]          cfg_avg_shift;
wire [18:0]         cfg_max_len;
wire [11:0]         cfg_trim_a;
wire [11:0]         cfg_trim_b;
wire                commit_request;
wire                valid_clear;
wire [31:0]         valid_clear_mask;
wire                skew_write;
wire [4:0]          skew_index;
wire [4:0]          skew_write_data;
wire [4:0]          skew_read_index;
wire [4:0]          skew_read_data;
wire [15:0]         count_orphan_end;
wire [15:0]         count_restart;
wire [15:0]         count_short;
wire [15:0]         count_overlong;
wire [15:0]         count_dropped;
wire [15:0]         count_unsupported;
wire [15:0]         next_sequence;
wire [32*SLOTS-1:0] slot_descriptor;
wire [31:0]         context_valid;
wire                templates_uncommitted;
wire                commit_busy;
wire                solve_busy;
wire                averaging_busy;

// TILE CHAIN
// Stage k of each bus is the input of tile k, and stage 8 of thru is the output
// of tile 7. The correlator streams end at tile 7.
wire [24*9-1:0] thru_a;
wire [24*9-1:0] thru_b;
wire [8:0]      thru_sos;
wire [8:0]      thru_eos;
wire [5*9-1:0]  thru_ctx;
wire [24*8-1:0] cur_a;
wire [24*8-1:0] cur_b;
wire [7:0]      cur_sos;
wire [7:0]      cur_eos;
wire [24*8-1:0] del_a;
wire [24*8-1:0] del_b;
wire [255:0]    tile_drain_data;
wire [7:0]      tile_drain_shift;
wire [27:0]     tile_scan;
wire            sector_end;
wire [4:0]      sector_ctx;
wire [2:0]      sector_shift;
wire            sector_overlong;

xte_feeder u_feeder (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .smp_in_a         (smp_in_a),
    .smp_in_b         (smp_in_b),
    .smp_in_sos       (smp_in_sos),
    .smp_in_eos       (smp_in_eos),
    .smp_in_ctx       (smp_in_ctx),
    .cfg_avg_shift    (cfg_avg_shift),
    .cfg_max_len      (cfg_max_len),
    .skew_write       (skew_write),
    .skew_index       (skew_index),
    .skew_write_data  (skew_write_data),
    .skew_read_index  (skew_read_index),
    .skew_read_data   (skew_read_data),
    .thru_a           (thru_a[23:0]),
    .thru_b           (thru_b[23:0]),
    .thru_sos         (thru_sos[0]),
    .thru_eos         (thru_eos[0]),
    .thru_ctx         (thru_ctx[4:0]),
    .cur_a            (cur_a[23:0]),
    .cur_b            (cur_b[23:0]),
    .cur_sos          (cur_sos[0]),
    .cur_eos          (cur_eos[0]),
    .del_a            (del_a[23:0]),
    .del_b            (del_b[23:0]),
    .sector_end       (sector_end),
    .sector_ctx       (sector_ctx),
    .sector_shift     (sector_shift),
    .sector_overlong  (sector_overlong),
    .count_orphan_end (count_orphan_end),
    .count_restart    (count_restart),
    .count_short      (count_short),
    .count_overlong   (count_overlong)
);

// The hardened tile is placed with its own default TILE_LAGS, which must equal
// this module's, so it takes no parameter here.
xte_tile u_tile_0 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[0]),
    .thru_in_a    (thru_a[23:0]),
    .thru_in_b    (thru_b[23:0]),
    .thru_in_sos  (thru_sos[0]),
    .thru_in_eos  (thru_eos[0]),
    .thru_in_ctx  (thru_ctx[4:0]),
    .cur_in_a     (cur_a[23:0]),
    .cur_in_b     (cur_b[23:0]),
    .cur_in_sos   (cur_sos[0]),
    .cur_in_eos   (cur_eos[0]),
    .del_in_a     (del_a[23:0]),
    .del_in_b     (del_b[23:0]),
    .thru_out_a   (thru_a[47:24]),
    .thru_out_b   (thru_b[47:24]),
    .thru_out_sos (thru_sos[1]),
    .thru_out_eos (thru_eos[1]),
    .thru_out_ctx (thru_ctx[9:5]),
    .cur_out_a    (cur_a[47:24]),
    .cur_out_b    (cur_b[47:24]),
    .cur_out_sos  (cur_sos[1]),
    .cur_out_eos  (cur_eos[1]),
    .del_out_a    (del_a[47:24]),
    .del_out_b    (del_b[47:24]),
    .drain_shift  (tile_drain_shift[0]),
    .drain_data   (tile_drain_data[31:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan[3:0])
);

xte_tile u_tile_1 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[1]),
    .thru_in_a    (thru_a[47:24]),
    .thru_in_b    (thru_b[47:24]),
    .thru_in_sos  (thru_sos[1]),
    .thru_in_eos  (thru_eos[1]),
    .thru_in_ctx  (thru_ctx[9:5]),
    .cur_in_a     (cur_a[47:24]),
    .cur_in_b     (cur_b[47:24]),
    .cur_in_sos   (cur_sos[1]),
    .cur_in_eos   (cur_eos[1]),
    .del_in_a     (del_a[47:24]),
    .del_in_b     (del_b[47:24]),
    .thru_out_a   (thru_a[71:48]),
    .thru_out_b   (thru_b[71:48]),
    .thru_out_sos (thru_sos[2]),
    .thru_out_eos (thru_eos[2]),
    .thru_out_ctx (thru_ctx[14:10]),
    .cur_out_a    (cur_a[71:48]),
    .cur_out_b    (cur_b[71:48]),
    .cur_out_sos  (cur_sos[2]),
    .cur_out_eos  (cur_eos[2]),
    .del_out_a    (del_a[71:48]),
    .del_out_b    (del_b[71:48]),
    .drain_shift  (tile_drain_shift[1]),
    .drain_data   (tile_drain_data[63:32]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[3:0]),
    .scan_out     (tile_scan[7:4])
);

xte_tile u_tile_2 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[2]),
    .thru_in_a    (thru_a[71:48]),
    .thru_in_b    (thru_b[71:48]),
    .thru_in_sos  (thru_sos[2]),
    .thru_in_eos  (thru_eos[2]),
    .thru_in_ctx  (thru_ctx[14:10]),
    .cur_in_a     (cur_a[71:48]),
    .cur_in_b     (cur_b[71:48]),
    .cur_in_sos   (cur_sos[2]),
    .cur_in_eos   (cur_eos[2]),
    .del_in_a     (del_a[71:48]),
    .del_in_b     (del_b[71:48]),
    .thru_out_a   (thru_a[95:72]),
    .thru_out_b   (thru_b[95:72]),
    .thru_out_sos (thru_sos[3]),
    .thru_out_eos (thru_eos[3]),
    .thru_out_ctx (thru_ctx[19:15]),
    .cur_out_a    (cur_a[95:72]),
    .cur_out_b    (cur_b[95:72]),
    .cur_out_sos  (cur_sos[3]),
    .cur_out_eos  (cur_eos[3]),
    .del_out_a    (del_a[95:72]),
    .del_out_b    (del_b[95:72]),
    .drain_shift  (tile_drain_shift[2]),
    .drain_data   (tile_drain_data[95:64]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[7:4]),
    .scan_out     (tile_scan[11:8])
);

xte_tile u_tile_3 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[3]),
    .thru_in_a    (thru_a[95:72]),
    .thru_in_b    (thru_b[95:72]),
    .thru_in_sos  (thru_sos[3]),
    .thru_in_eos  (thru_eos[3]),
    .thru_in_ctx  (thru_ctx[19:15]),
    .cur_in_a     (cur_a[95:72]),
    .cur_in_b     (cur_b[95:72]),
    .cur_in_sos   (cur_sos[3]),
    .cur_in_eos   (cur_eos[3]),
    .del_in_a     (del_a[95:72]),
    .del_in_b     (del_b[95:72]),
    .thru_out_a   (thru_a[119:96]),
    .thru_out_b   (thru_b[119:96]),
    .thru_out_sos (thru_sos[4]),
    .thru_out_eos (thru_eos[4]),
    .thru_out_ctx (thru_ctx[24:20]),
    .cur_out_a    (cur_a[119:96]),
    .cur_out_b    (cur_b[119:96]),
    .cur_out_sos  (cur_sos[4]),
    .cur_out_eos  (cur_eos[4]),
    .del_out_a    (del_a[119:96]),
    .del_out_b    (del_b[119:96]),
    .drain_shift  (tile_drain_shift[3]),
    .drain_data   (tile_drain_data[127:96]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[11:8]),
    .scan_out     (tile_scan[15:12])
);

xte_tile u_tile_4 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[4]),
    .thru_in_a    (thru_a[119:96]),
    .thru_in_b    (thru_b[119:96]),
    .thru_in_sos  (thru_sos[4]),
    .thru_in_eos  (thru_eos[4]),
    .thru_in_ctx  (thru_ctx[24:20]),
    .cur_in_a     (cur_a[119:96]),
    .cur_in_b     (cur_b[119:96]),
    .cur_in_sos   (cur_sos[4]),
    .cur_in_eos   (cur_eos[4]),
    .del_in_a     (del_a[119:96]),
    .del_in_b     (del_b[119:96]),
    .thru_out_a   (thru_a[143:120]),
    .thru_out_b   (thru_b[143:120]),
    .thru_out_sos (thru_sos[5]),
    .thru_out_eos (thru_eos[5]),
    .thru_out_ctx (thru_ctx[29:25]),
    .cur_out_a    (cur_a[143:120]),
    .cur_out_b    (cur_b[143:120]),
    .cur_out_sos  (cur_sos[5]),
    .cur_out_eos  (cur_eos[5]),
    .del_out_a    (del_a[143:120]),
    .del_out_b    (del_b[143:120]),
    .drain_shift  (tile_drain_shift[4]),
    .drain_data   (tile_drain_data[159:128]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[15:12]),
    .scan_out     (tile_scan[19:16])
);

xte_tile u_tile_5 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[5]),
    .thru_in_a    (thru_a[143:120]),
    .thru_in_b    (thru_b[143:120]),
    .thru_in_sos  (thru_sos[5]),
    .thru_in_eos  (thru_eos[5]),
    .thru_in_ctx  (thru_ctx[29:25]),
    .cur_in_a     (cur_a[143:120]),
    .cur_in_b     (cur_b[143:120]),
    .cur_in_sos   (cur_sos[5]),
    .cur_in_eos   (cur_eos[5]),
    .del_in_a     (del_a[143:120]),
    .del_in_b     (del_b[143:120]),
    .thru_out_a   (thru_a[167:144]),
    .thru_out_b   (thru_b[167:144]),
    .thru_out_sos (thru_sos[6]),
    .thru_out_eos (thru_eos[6]),
    .thru_out_ctx (thru_ctx[34:30]),
    .cur_out_a    (cur_a[167:144]),
    .cur_out_b    (cur_b[167:144]),
    .cur_out_sos  (cur_sos[6]),
    .cur_out_eos  (cur_eos[6]),
    .del_out_a    (del_a[167:144]),
    .del_out_b    (del_b[167:144]),
    .drain_shift  (tile_drain_shift[5]),
    .drain_data   (tile_drain_data[191:160]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[19:16]),
    .scan_out     (tile_scan[23:20])
);

xte_tile u_tile_6 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[6]),
    .thru_in_a    (thru_a[167:144]),
    .thru_in_b    (thru_b[167:144]),
    .thru_in_sos  (thru_sos[6]),
    .thru_in_eos  (thru_eos[6]),
    .thru_in_ctx  (thru_ctx[34:30]),
    .cur_in_a     (cur_a[167:144]),
    .cur_in_b     (cur_b[167:144]),
    .cur_in_sos   (cur_sos[6]),
    .cur_in_eos   (cur_eos[6]),
    .del_in_a     (del_a[167:144]),
    .del_in_b     (del_b[167:144]),
    .thru_out_a   (thru_a[191:168]),
    .thru_out_b   (thru_b[191:168]),
    .thru_out_sos (thru_sos[7]),
    .thru_out_eos (thru_eos[7]),
    .thru_out_ctx (thru_ctx[39:35]),
    .cur_out_a    (cur_a[191:168]),
    .cur_out_b    (cur_b[191:168]),
    .cur_out_sos  (cur_sos[7]),
    .cur_out_eos  (cur_eos[7]),
    .del_out_a    (del_a[191:168]),
    .del_out_b    (del_b[191:168]),
    .drain_shift  (tile_drain_shift[6]),
    .drain_data   (tile_drain_data[223:192]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[23:20]),
    .scan_out     (tile_scan[27:24])
);

xte_tile u_tile_7 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[7]),
    .thru_in_a    (thru_a[191:168]),
    .thru_in_b    (thru_b[191:168]),
    .thru_in_sos  (thru_sos[7]),
    .thru_in_eos  (thru_eos[7]),
    .thru_in_ctx  (thru_ctx[39:35]),
    .cur_in_a     (cur_a[191:168]),
    .cur_in_b     (cur_b[191:168]),
    .cur_in_sos   (cur_sos[7]),
    .cur_in_eos   (cur_eos[7]),
    .del_in_a     (del_a[191:168]),
    .del_in_b     (del_b[191:168]),
    .thru_out_a   (thru_a[215:192]),
    .thru_out_b   (thru_b[215:192]),
    .thru_out_sos (thru_sos[8]),
    .thru_out_eos (thru_eos[8]),
    .thru_out_ctx (thru_ctx[44:40]),
    .cur_out_a    (),
    .cur_out_b    (),
    .cur_out_sos  (),
    .cur_out_eos  (),
    .del_out_a    (),
    .del_out_b    (),
    .drain_shift  (tile_drain_shift[7]),
    .drain_data   (tile_drain_data[255:224]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[27:24]),
    .scan_out     ()
);

xte_output u_output (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .thru_a      (thru_a[215:192]),
    .thru_b      (thru_b[215:192]),
    .thru_sos    (thru_sos[8]),
    .thru_eos    (thru_eos[8]),
    .thru_ctx    (thru_ctx[44:40]),
    .smp_out_a   (smp_out_a),
    .smp_out_b   (smp_out_b),
    .smp_out_sos (smp_out_sos),
    .smp_out_eos (smp_out_eos),
    .smp_out_ctx (smp_out_ctx)
);

// The flow stitches the chains, so the top's own scan outputs are tied off here.
assign scan_out = 5'b0;

// DRAIN AND SNAPSHOT
wire         avg_snap_req;
wire [5:0]   avg_snap_addr;
wire         avg_snap_gnt;
wire         avg_snap_rvalid;
wire         pkt_snap_req;
wire [5:0]   pkt_snap_addr;
wire         pkt_snap_gnt;
wire         pkt_snap_rvalid;
wire [255:0] snap_rdata;
wire         slot_ready;
wire [2:0]   slot_index;
wire [4:0]   slot_ctx;
wire [2:0]   slot_shift;
wire         slot_overlong;
wire [15:0]  slot_seq;
wire         slot_release;

xte_drain #(
    .TILE_LAGS (TILE_LAGS)
) u_drain (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .sector_end       (sector_end),
    .sector_ctx       (sector_ctx),
    .sector_shift     (sector_shift),
    .sector_overlong  (sector_overlong),
    .tile_drain_data  (tile_drain_data),
    .tile_drain_shift (tile_drain_shift),
    .avg_snap_req     (avg_snap_req),
    .avg_snap_addr    (avg_snap_addr),
    .avg_snap_gnt     (avg_snap_gnt),
    .avg_snap_rvalid  (avg_snap_rvalid),
    .pkt_snap_req     (pkt_snap_req),
    .pkt_snap_addr    (pkt_snap_addr),
    .pkt_snap_gnt     (pkt_snap_gnt),
    .pkt_snap_rvalid  (pkt_snap_rvalid),
    .snap_rdata       (snap_rdata),
    .slot_ready       (slot_ready),
    .slot_index       (slot_index),
    .slot_ctx         (slot_ctx),
    .slot_shift       (slot_shift),
    .slot_overlong    (slot_overlong),
    .slot_seq         (slot_seq),
    .slot_release     (slot_release),
    .slot_descriptor  (slot_descriptor),
    .count_dropped    (count_dropped),
    .next_sequence    (next_sequence)
);

// RUNNING BANKS AND TEMPLATES
wire         avg_bank_claim;
wire         avg_bank_own;
wire         avg_bank_req;
wire         avg_bank_we;
wire [1:0]   avg_bank_select;
wire [7:0]   avg_bank_addr;
wire [127:0] avg_bank_wdata;
wire         avg_bank_rvalid;
wire         sol_bank_claim;
wire         sol_bank_own;
wire         sol_bank_req;
wire [1:0]   sol_bank_select;
wire [7:0]   sol_bank_addr;
wire         sol_bank_rvalid;
wire         pkt_bank_claim;
wire         pkt_bank_own;
wire         pkt_bank_req;
wire         pkt_bank_we;
wire [1:0]   pkt_bank_select;
wire [7:0]   pkt_bank_addr;
wire [127:0] pkt_bank_wdata;
wire         pkt_bank_rvalid;
wire [127:0] bank_rdata;
wire         sol_tpl_claim;
wire         sol_tpl_own;
wire         sol_tpl_req;
wire [7:0]   sol_tpl_addr;
wire         sol_tpl_rvalid;
wire         pkt_tpl_claim;
wire         pkt_tpl_own;
wire         pkt_tpl_req;
wire         pkt_tpl_we;
wire [7:0]   pkt_tpl_addr;
wire [31:0]  pkt_tpl_wdata;
wire         pkt_tpl_rvalid;
wire [31:0]  tpl_rdata;

xte_banks u_banks (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .avg_bank_claim  (avg_bank_claim),
    .sol_bank_claim  (sol_bank_claim),
    .pkt_bank_claim  (pkt_bank_claim),
    .avg_bank_own    (avg_bank_own),
    .sol_bank_own    (sol_bank_own),
    .pkt_bank_own    (pkt_bank_own),
    .sol_tpl_claim   (sol_tpl_claim),
    .pkt_tpl_claim   (pkt_tpl_claim),
    .sol_tpl_own     (sol_tpl_own),
    .pkt_tpl_own     (pkt_tpl_own),
    .avg_bank_req    (avg_bank_req),
    .avg_bank_we     (avg_bank_we),
    .avg_bank_select (avg_bank_select),
    .avg_bank_addr   (avg_bank_addr),
    .avg_bank_wdata  (avg_bank_wdata),
    .avg_bank_rvalid (avg_bank_rvalid),
    .sol_bank_req    (sol_bank_req),
    .sol_bank_select (sol_bank_select),
    .sol_bank_addr   (sol_bank_addr),
    .sol_bank_rvalid (sol_bank_rvalid),
    .pkt_bank_req    (pkt_bank_req),
    .pkt_bank_we     (pkt_bank_we),
    .pkt_bank_select (pkt_bank_select),
    .pkt_bank_addr   (pkt_bank_addr),
    .pkt_bank_wdata  (pkt_bank_wdata),
    .pkt_bank_rvalid (pkt_bank_rvalid),
    .bank_rdata      (bank_rdata),
    .sol_tpl_req     (sol_tpl_req),
    .sol_tpl_addr    (sol_tpl_addr),
    .sol_tpl_rvalid  (sol_tpl_rvalid),
    .pkt_tpl_req     (pkt_tpl_req),
    .pkt_tpl_we      (pkt_tpl_we),
    .pkt_tpl_addr    (pkt_tpl_addr),
    .pkt_tpl_wdata   (pkt_tpl_wdata),
    .pkt_tpl_rvalid  (pkt_tpl_rvalid),
    .tpl_rdata       (tpl_rdata)
);

// AVERAGING
wire        solve_valid;
wire        solve_ready;
wire [4:0]  solve_ctx;
wire [15:0] solve_seq;
wire        solve_overlong;
wire        solve_first;
wire        solver_bank_pending;

xte_average #(
    .TILE_LAGS (TILE_LAGS)
) u_average (
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .slot_ready          (slot_ready),
    .slot_index          (slot_index),
    .slot_ctx            (slot_ctx),
    .slot_shift          (slot_shift),
    .slot_overlong       (slot_overlong),
    .slot_seq            (slot_seq),
    .avg_snap_gnt        (avg_snap_gnt),
    .avg_snap_rvalid     (avg_snap_rvalid),
    .snap_rdata          (snap_rdata),
    .avg_bank_own        (avg_bank_own),
    .avg_bank_rvalid     (avg_bank_rvalid),
    .bank_rdata          (bank_rdata),
    .valid_clear         (valid_clear),
    .valid_clear_mask    (valid_clear_mask),
    .solve_ready         (solve_ready),
    .solver_bank_pending (solver_bank_pending),
    .slot_release        (slot_release),
    .avg_snap_req        (avg_snap_req),
    .avg_snap_addr       (avg_snap_addr),
    .avg_bank_claim      (avg_bank_claim),
    .avg_bank_req        (avg_bank_req),
    .avg_bank_we         (avg_bank_we),
    .avg_bank_select     (avg_bank_select),
    .avg_bank_addr       (avg_bank_addr),
    .avg_bank_wdata      (avg_bank_wdata),
    .solve_valid         (solve_valid),
    .solve_ctx           (solve_ctx),
    .solve_seq           (solve_seq),
    .solve_overlong      (solve_overlong),
    .solve_first         (solve_first),
    .context_valid       (context_valid),
    .averaging_busy      (averaging_busy),
    .count_unsupported   (count_unsupported)
);

// SOLVER
wire        record_valid;
wire [31:0] record_word0;
wire [31:0] record_word1;
wire [31:0] record_word2;
wire        record_taken;
wire        template_written;

xte_solver #(
    .TILE_LAGS (TILE_LAGS)
) u_solver (
    .core_clk              (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .solve_valid           (solve_valid),
    .solve_ctx             (solve_ctx),
    .solve_seq             (solve_seq),
    .solve_overlong        (solve_overlong),
    .solve_first           (solve_first),
    .cfg_trim_a            (cfg_trim_a),
    .cfg_trim_b            (cfg_trim_b),
    .commit_request        (commit_request),
    .template_written      (template_written),
    .sol_bank_own          (sol_bank_own),
    .sol_tpl_own           (sol_tpl_own),
    .sol_bank_rvalid       (sol_bank_rvalid),
    .bank_rdata            (bank_rdata),
    .sol_tpl_rvalid        (sol_tpl_rvalid),
    .tpl_rdata             (tpl_rdata),
    .record_taken          (record_taken),
    .solve_ready           (solve_ready),
    .solver_bank_pending   (solver_bank_pending),
    .sol_bank_claim        (sol_bank_claim),
    .sol_tpl_claim         (sol_tpl_claim),
    .sol_bank_req          (sol_bank_req),
    .sol_bank_select       (sol_bank_select),
    .sol_bank_addr         (sol_bank_addr),
    .sol_tpl_req           (sol_tpl_req),
    .sol_tpl_addr          (sol_tpl_addr),
    .record_valid          (record_valid),
    .record_word0          (record_word0),
    .record_word1          (record_word1),
    .record_word2          (record_word2),
    .templates_uncommitted (templates_uncommitted),
    .commit_busy           (commit_busy),
    .solve_busy            (solve_busy)
);

// PACKET PORT
xte_packet #(
    .TILE_LAGS (TILE_LAGS)
) u_packet (
    .core_clk              (core_clk),
    .fab_clk               (fab_clk),
    .core_rst_n            (core_reset_n),
    .fab_rst_n             (fab_reset_n),
    .scan_en               (scan_en),
    .pkt_in_data           (pkt_in_data),
    .pkt_in_last           (pkt_in_last),
    .pkt_in_valid          (pkt_in_valid),
    .pkt_in_ready          (pkt_in_ready),
    .pkt_out_data          (pkt_out_data),
    .pkt_out_last          (pkt_out_last),
    .pkt_out_valid         (pkt_out_valid),
    .pkt_out_ready         (pkt_out_ready),
    .cfg_avg_shift         (cfg_avg_shift),
    .cfg_max_len           (cfg_max_len),
    .cfg_trim_a            (cfg_trim_a),
    .cfg_trim_b            (cfg_trim_b),
    .commit_request        (commit_request),
    .valid_clear           (valid_clear),
    .valid_clear_mask      (valid_clear_mask),
    .skew_write            (skew_write),
    .skew_index            (skew_index),
    .skew_write_data       (skew_write_data),
    .skew_read_index       (skew_read_index),
    .skew_read_data        (skew_read_data),
    .count_orphan_end      (count_orphan_end),
    .count_restart         (count_restart),
    .count_short           (count_short),
    .count_overlong        (count_overlong),
    .count_dropped         (count_dropped),
    .count_unsupported     (count_unsupported),
    .next_sequence         (next_sequence),
    .slot_descriptor       (slot_descriptor),
    .context_valid         (context_valid),
    .templates_uncommitted (templates_uncommitted),
    .commit_busy           (commit_busy),
    .solve_busy            (solve_busy),
    .averaging_busy        (averaging_busy),
    .pkt_bank_claim        (pkt_bank_claim),
    .pkt_bank_own          (pkt_bank_own),
    .pkt_bank_req          (pkt_bank_req),
    .pkt_bank_we           (pkt_bank_we),
    .pkt_bank_select       (pkt_bank_select),
    .pkt_bank_addr         (pkt_bank_addr),
    .pkt_bank_wdata        (pkt_bank_wdata),
    .pkt_bank_rvalid       (pkt_bank_rvalid),
    .bank_rdata            (bank_rdata),
    .pkt_tpl_claim         (pkt_tpl_claim),
    .pkt_tpl_own           (pkt_tpl_own),
    .pkt_tpl_req           (pkt_tpl_req),
    .pkt_tpl_we            (pkt_tpl_we),
    .pkt_tpl_addr          (pkt_tpl_addr),
    .pkt_tpl_wdata         (pkt_tpl_wdata),
    .template_written      (template_written),
    .pkt_tpl_rvalid        (pkt_tpl_rvalid),
    .tpl_rdata             (tpl_rdata),
    .pkt_snap_req          (pkt_snap_req),
    .pkt_snap_addr         (pkt_snap_addr),
    .pkt_snap_gnt          (pkt_snap_gnt),
    .pkt_snap_rvalid       (pkt_snap_rvalid),
    .snap_rdata            (snap_rdata),
    .record_valid          (record_valid),
    .record_word0          (record_word0),
    .record_word1          (record_word1),
    .record_word2          (record_word2),
    .record_taken          (record_taken)
);

endmodule
