// Packet port: fabric side, both clock-crossing FIFOs and the core side.
module xte_packet #(
    parameter TILE_LAGS = 4
) (
    input                      core_clk,
    input                      fab_clk,
    input                      core_rst_n,
    input                      fab_rst_n,
    input                      scan_en,

    // PACKET PINS
    input  [31:0]              pkt_in_data,
    input                      pkt_in_last,
    input                      pkt_in_valid,
    output                     pkt_in_ready,
    output [31:0]              pkt_out_data,
    output                     pkt_out_last,
    output                     pkt_out_valid,
    input                      pkt_out_ready,

    // CONFIGURATION
    output [2:0]               cfg_avg_shift,
    output [18:0]              cfg_max_len,
    output [11:0]              cfg_trim_a,
    output [11:0]              cfg_trim_b,
    output                     commit_request,
    output                     valid_clear,
    output [31:0]              valid_clear_mask,
    output                     skew_write,
    output [4:0]               skew_index,
    output [4:0]               skew_write_data,
    output [4:0]               skew_read_index,
    input  [4:0]               skew_read_data,

    // STATUS
    input  [15:0]              count_orphan_end,
    input  [15:0]              count_restart,
    input  [15:0]              count_short,
    input  [15:0]              count_overlong,
    input  [15:0]              count_dropped,
    input  [15:0]              count_unsupported,
    input  [15:0]              next_sequence,
    input  [32*(64/(4*TILE_LAGS))-1:0] slot_descriptor,
    input  [31:0]              context_valid,
    input                      templates_uncommitted,
    input                      commit_busy,
    input                      solve_busy,
    input                      averaging_busy,

    // RUNNING BANKS
    output                     pkt_bank_claim,
    input                      pkt_bank_own,
    output                     pkt_bank_req,
    output                     pkt_bank_we,
    output [1:0]               pkt_bank_select,
    output [7:0]               pkt_bank_addr,
    output [127:0]             pkt_bank_wdata,
    input                      pkt_bank_rvalid,
    input  [127:0]             bank_rdata,

    // TEMPLATE BANK
    output                     pkt_tpl_claim,
    input                      pkt_tpl_own,
    output                     pkt_tpl_req,
    output                     pkt_tpl_we,
    output [7:0]               pkt_tpl_addr,
    output [31:0]              pkt_tpl_wdata,
    output                     template_written,
    input                      pkt_tpl_rvalid,
    input  [31:0]              tpl_rdata,

    // SNAPSHOT
    output                     pkt_snap_req,
    output [5:0]               pkt_snap_addr,
    input                      pkt_snap_gnt,
    input                      pkt_snap_rvalid,
    input  [255:0]             snap_rdata,

    // ESTIMATE RECORDS
    input                      record_valid,
    input  [31:0]              record_word0,
    input  [31:0]              record_word1,
    input  [31:0]              record_word2,
    output                     record_taken
);

    // HANDSHAKE
    wire close_request;
    wire parked;
    wire closed;

    // INPUT FIFO
    wire        in_fab_clear;
    wire        in_write;
    wire [32:0] in_write_data;
    wire [5:0]  in_free;
    wire        in_drained;
    wire        in_core_clear;
    wire        in_read;
    wire [32:0] in_read_data;
    wire        in_empty;
    wire        in_idle;

    // The core starts a request only once it is stored whole, or its 16th word for a malformed longer one,
    // so it never holds a memory token while the peer stalls.
    xte_async_fifo #(
        .WIDTH (33)
    ) u_in_fifo (
        .scan_en       (scan_en),
        .write_clk     (fab_clk),
        .write_clear   (in_fab_clear),
        .write_enable  (in_write),
        .write_data    (in_write_data),
        .write_free    (in_free),
        .write_drained (in_drained),
        .read_clk      (core_clk),
        .read_clear    (in_core_clear),
        .read_enable   (in_read),
        .read_data     (in_read_data),
        .read_empty    (in_empty),
        .read_idle     (in_idle)
    );

    // OUTPUT FIFO
    wire        out_core_clear;
    wire        out_write;
    wire [32:0] out_write_data;
    wire [5:0]  out_free;
    wire        out_drained;
    wire        out_fab_clear;
    wire        out_read;
    wire [32:0] out_read_data;
    wire        out_empty;
    wire        out_idle;

    xte_async_fifo #(
        .WIDTH (33)
    ) u_out_fifo (
        .scan_en       (scan_en),
        .write_clk     (core_clk),
        .write_clear   (out_core_clear),
        .write_enable  (out_write),
        .write_data    (out_write_data),
        .write_free    (out_free),
        .write_drained (out_drained),
        .read_clk      (fab_clk),
        .read_clear    (out_fab_clear),
        .read_enable   (out_read),
        .read_data     (out_read_data),
        .read_empty    (out_empty),
        .read_idle     (out_idle)
    );

    // FABRIC SIDE
    xte_packet_fabric u_fabric (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .pkt_in_data   (pkt_in_data),
        .pkt_in_last   (pkt_in_last),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_out_data  (pkt_out_data),
        .pkt_out_last  (pkt_out_last),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_ready (pkt_out_ready),
        .close_request (close_request),
        .parked        (parked),
        .closed        (closed),
        .in_clear      (in_fab_clear),
        .in_write      (in_write),
        .in_write_data (in_write_data),
        .in_free       (in_free),
        .in_drained    (in_drained),
        .out_clear     (out_fab_clear),
        .out_read      (out_read),
        .out_read_data (out_read_data),
        .out_empty     (out_empty),
        .out_idle      (out_idle)
    );

    // CORE SIDE
    xte_packet_core #(
        .TILE_LAGS (TILE_LAGS)
    ) u_core (
        .core_clk              (core_clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .close_request         (close_request),
        .parked                (parked),
        .closed                (closed),
        .in_clear              (in_core_clear),
        .in_read               (in_read),
        .in_read_data          (in_read_data),
        .in_empty              (in_empty),
        .in_idle               (in_idle),
        .out_clear             (out_core_clear),
        .out_write             (out_write),
        .out_write_data        (out_write_data),
        .out_free              (out_free),
        .out_drained           (out_drained),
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
