// Core side of the packet port: request parser, register block, output arbiter and port handshake.
module xte_packet_core #(
    parameter TILE_LAGS = 4
) (
    input                      core_clk,
    input                      rst_n,
    input                      scan_en,

    // HANDSHAKE
    output reg                 close_request,
    output reg                 parked,
    input                      closed,  // from the fabric clock domain

    // INPUT FIFO READ SIDE
    output                     in_clear,
    output                     in_read,
    input  [32:0]              in_read_data,
    input                      in_empty,
    input                      in_idle,

    // OUTPUT FIFO WRITE SIDE
    output                     out_clear,
    output                     out_write,
    output [32:0]              out_write_data,
    input  [5:0]               out_free,
    input                      out_drained,

    // CONFIGURATION
    output reg [2:0]           cfg_avg_shift,
    output reg [18:0]          cfg_max_len,
    output reg [11:0]          cfg_trim_a,
    output reg [11:0]          cfg_trim_b,
    output reg                 commit_request,
    output reg                 valid_clear,
    output reg [31:0]          valid_clear_mask,
    output reg                 skew_write,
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
    output reg                 pkt_bank_claim,
    input                      pkt_bank_own,
    output reg                 pkt_bank_req,
    output reg                 pkt_bank_we,
    output [1:0]               pkt_bank_select,
    output [7:0]               pkt_bank_addr,
    output [127:0]             pkt_bank_wdata,
    input                      pkt_bank_rvalid,
    input  [127:0]             bank_rdata,

    // TEMPLATE BANK
    output reg                 pkt_tpl_claim,
    input                      pkt_tpl_own,
    output reg                 pkt_tpl_req,
    output reg                 pkt_tpl_we,
    output [7:0]               pkt_tpl_addr,
    output [31:0]              pkt_tpl_wdata,
    output reg                 template_written,
    input                      pkt_tpl_rvalid,
    input  [31:0]              tpl_rdata,

    // SNAPSHOT
    output reg                 pkt_snap_req,
    output [5:0]               pkt_snap_addr,
    input                      pkt_snap_gnt,
    input                      pkt_snap_rvalid,
    input  [255:0]             snap_rdata,

    // ESTIMATE RECORDS
    input                      record_valid,
    input  [31:0]              record_word0,
    input  [31:0]              record_word1,
    input  [31:0]              record_word2,
    output reg                 record_taken
);

    localparam SLOTS = 64 / (4 * TILE_LAGS);
    localparam CONTEXTS = (256 / (2 * TILE_LAGS) < 32) ? 256 / (2 * TILE_LAGS) : 32;
    localparam [31:0] ID_VALUE = 32'h58544501;
    localparam [31:0] PARAM_VALUE = (SLOTS << 20) | (CONTEXTS << 12) | ((8 * TILE_LAGS) << 4) | TILE_LAGS;

    localparam [3:0] OPCODE_WRITE = 4'h1;
    localparam [3:0] OPCODE_READ = 4'h2;
    localparam [3:0] OPCODE_STATUS = 4'h3;
    localparam [3:0] TYPE_READ = 4'hA;
    localparam [3:0] TYPE_STATUS = 4'hB;
    localparam [3:0] TYPE_ERROR = 4'hE;

    localparam [2:0] REGION_NONE = 3'd0;
    localparam [2:0] REGION_REGISTER = 3'd1;
    localparam [2:0] REGION_TEMPLATE = 3'd2;
    localparam [2:0] REGION_BANK = 3'd3;
    localparam [2:0] REGION_SNAPSHOT = 3'd4;

    localparam [3:0] S_HEADER = 4'd0;
    localparam [3:0] S_DISCARD = 4'd1;
    localparam [3:0] S_ERROR = 4'd2;
    localparam [3:0] S_RESPONSE = 4'd3;
    localparam [3:0] S_CLAIM = 4'd4;
    localparam [3:0] S_DATA = 4'd5;
    localparam [3:0] S_WAIT = 4'd6;
    localparam [3:0] S_HOLD = 4'd7;
    localparam [3:0] S_ISSUE = 4'd8;
    localparam [3:0] S_SNAP = 4'd9;
    localparam [3:0] S_RESULT = 4'd10;

    localparam [2:0] A_IDLE = 3'd0;
    localparam [2:0] A_RECORD = 3'd1;
    localparam [2:0] A_RESPONSE = 3'd2;
    localparam [2:0] A_SETTLE = 3'd3;
    localparam [2:0] A_SETTLE_LAST = 3'd4;

    // PORT HANDSHAKE
    wire closed_synced;

    xte_sync u_closed_sync (
        .clk      (core_clk),
        .data_in  (closed),
        .data_out (closed_synced)
    );

    wire leave_parked = !close_request && in_idle && out_drained;

    // The close request is latched, so a reset shorter than the handshake still parks the port
    always @(posedge core_clk) begin
        close_request <= !rst_n || (close_request && !closed_synced);
        parked <= closed_synced || (parked && !leave_parked);
    end

    wire port_clear = closed_synced || parked;
    wire run = rst_n && !close_request && !port_clear;

    assign in_clear = port_clear;
    assign out_clear = port_clear;

    // INPUT WORD REGISTER
    reg        in_valid;
    reg        in_last;
    reg [31:0] in_word;
    wire       in_take;
    wire       in_load = (!in_valid || in_take) && !in_empty && run;

    assign in_read = in_load;

    wire in_word_clk;

    xte_clock_gate u_in_word_gate (
        .clk         (core_clk),
        .enable      (in_load),
        .test_enable (scan_en),
        .gated_clk   (in_word_clk)
    );

    always @(posedge in_word_clk)
        in_word <= in_read_data[31:0];

    always @(posedge core_clk) begin
        if (!run) begin
            in_valid <= 1'b0;
            in_last <= 1'b0;
        end else if (!in_valid || in_take) begin
            in_valid <= !in_empty;
            in_last <= in_read_data[32];
        end
    end

    // HEADER DECODE
    wire [3:0]  header_opcode = in_word[31:28];
    wire [3:0]  header_length = in_word[27:24];
    wire [23:0] header_field = in_word[23:0];

    wire header_write = (header_opcode == OPCODE_WRITE) && (header_length != 4'd0) && !in_last;
    wire header_read = (header_opcode == OPCODE_READ) && (header_length != 4'd0) && in_last;
    wire header_status = (header_opcode == OPCODE_STATUS) && in_last;

    reg [2:0]  header_region;
    reg [10:0] header_offset;

    always @(*) begin
        header_region = REGION_NONE;
        header_offset = {3'd0, header_field[7:0]};
        if (header_status) begin
            header_region = REGION_REGISTER;
            header_offset = 11'h010;
        end else if (header_field[23:8] == 16'h0000) begin
            header_region = REGION_REGISTER;
        end else if (header_field[23:8] == 16'h0100) begin
            header_region = REGION_TEMPLATE;
        end else if (header_field[23:12] == 12'h020) begin
            header_region = REGION_BANK;
            header_offset = {1'b0, header_field[9:0]};
        end else if (header_field[23:9] == 15'h0180) begin
            header_region = REGION_SNAPSHOT;
            header_offset = {2'd0, header_field[8:0]};
        end
    end

    // REQUEST STATE
    reg [3:0]  state;
    reg [3:0]  state_next;
    reg        write_request;
    reg        status_request;
    reg [23:0] header_address;
    reg [3:0]  length;
    reg [3:0]  count;
    reg [10:0] offset;
    reg [2:0]  region;
    reg [31:0] read_word;
    reg [127:0] bank_write_word;

    wire [2:0] region_next = (state == S_HEADER) ? header_region : region;
    wire       last_word = (count + 4'd1 == length);
    wire       extra_word = (count == length);

    reg in_range;

    always @(*) begin
        case (region)
            REGION_REGISTER: in_range = (offset[10:8] == 3'd0);
            REGION_TEMPLATE: in_range = (offset[10:8] == 3'd0);
            REGION_BANK:     in_range = !offset[10];
            REGION_SNAPSHOT: in_range = (offset[10:9] == 2'd0);
            default:         in_range = 1'b0;
        endcase
    end

    wire needs_bank = (region == REGION_BANK);
    wire needs_template = (region == REGION_TEMPLATE);
    wire token_held = needs_bank ? (pkt_bank_own && pkt_bank_claim) : needs_template ? (pkt_tpl_own && pkt_tpl_claim) : 1'b1;

    reg access_rvalid;

    always @(*) begin
        case (region)
            REGION_TEMPLATE: access_rvalid = pkt_tpl_rvalid;
            REGION_BANK:     access_rvalid = pkt_bank_rvalid;
            default:         access_rvalid = pkt_snap_rvalid;
        endcase
    end

    // OUTPUT ARBITER STATE
    reg [2:0] arbiter;
    reg [1:0] record_index;
    reg       room_record;
    reg       room_response;
    reg       response_armed;

    wire response_pending = (state == S_ERROR) || (state == S_RESPONSE);
    wire record_start = (arbiter == A_IDLE) && record_valid && room_record;
    wire response_start = (arbiter == A_IDLE) && !record_valid && response_pending && response_armed && room_response;
    wire response_write = (state == S_RESULT);

    // REQUEST SEQUENCER
    always @(*) begin
        state_next = state;
        case (state)
            S_HEADER:
                if (in_valid) begin
                    if (header_write)
                        state_next = S_CLAIM;
                    else if (header_read || header_status)
                        state_next = S_RESPONSE;
                    else if (in_last)
                        state_next = S_ERROR;
                    else
                        state_next = S_DISCARD;
                end
            S_DISCARD:
                if (in_valid && in_last)
                    state_next = S_ERROR;
            S_ERROR:
                if (response_start)
                    state_next = S_HEADER;
            S_RESPONSE:
                if (response_start)
                    state_next = S_CLAIM;
            S_CLAIM:
                if (token_held)
                    state_next = write_request ? S_DATA : S_ISSUE;
            S_DATA:
                if (in_valid) begin
                    if (extra_word)
                        state_next = S_DISCARD;
                    else if (needs_bank && in_range)
                        state_next = S_WAIT;
                    else
                        state_next = S_HOLD;
                end
            S_WAIT:
                if (access_rvalid)
                    state_next = write_request ? S_HOLD : S_RESULT;
            S_HOLD:
                if (!in_last)
                    state_next = S_DATA;
                else if (last_word)
                    state_next = S_HEADER;
                else
                    state_next = S_ERROR;
            S_ISSUE:
                if (!in_range || (region == REGION_REGISTER))
                    state_next = S_RESULT;
                else if (region == REGION_SNAPSHOT)
                    state_next = S_SNAP;
                else
                    state_next = S_WAIT;
            S_SNAP:
                if (pkt_snap_gnt)
                    state_next = S_WAIT;
            S_RESULT:
                state_next = last_word ? S_HEADER : S_ISSUE;
            default:
                state_next = S_HEADER;
        endcase
    end

    assign in_take = ((state == S_HEADER) || (state == S_DISCARD)) ? in_valid : (state == S_HOLD);

    wire executing = (state_next == S_CLAIM) || (state_next == S_DATA) || (state_next == S_WAIT) || (state_next == S_HOLD) || (state_next == S_ISSUE) || (state_next == S_SNAP) || (state_next == S_RESULT);

    always @(posedge core_clk) begin
        if (!run)
            state <= S_HEADER;
        else
            state <= state_next;
    end

    always @(posedge core_clk) begin
        if (!run) begin
            pkt_bank_claim <= 1'b0;
            pkt_tpl_claim <= 1'b0;
        end else begin
            pkt_bank_claim <= executing && (region_next == REGION_BANK);
            pkt_tpl_claim <= executing && (region_next == REGION_TEMPLATE);
        end
    end

    // Header fields
    wire header_take = (state == S_HEADER) && in_valid;
    wire header_clk;

    xte_clock_gate u_header_gate (
        .clk         (core_clk),
        .enable      (header_take),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk)
        header_address <= header_field;

    always @(posedge core_clk) begin
        if (!run) begin
            write_request <= 1'b0;
            status_request <= 1'b0;
            length <= 4'd0;
            region <= REGION_NONE;
            offset <= 11'd0;
            count <= 4'd0;
        end else if (header_take) begin
            write_request <= header_write;
            status_request <= header_status;
            length <= header_status ? 4'd4 : header_length;
            region <= header_region;
            offset <= header_offset;
            count <= 4'd0;
        end else if ((state == S_HOLD) || (state == S_RESULT)) begin
            offset <= offset + 11'd1;
            count <= count + 4'd1;
        end
    end

    // MEMORY ACCESSES
    wire data_accepted = (state == S_DATA) && in_valid && !extra_word && in_range && run;
    wire register_write = data_accepted && (region == REGION_REGISTER);
    wire issue_read = (state == S_ISSUE) && in_range && run;

    always @(posedge core_clk) begin
        if (!run) begin
            pkt_bank_req <= 1'b0;
            pkt_bank_we <= 1'b0;
            pkt_tpl_req <= 1'b0;
            pkt_tpl_we <= 1'b0;
            template_written <= 1'b0;
            pkt_snap_req <= 1'b0;
        end else begin
            pkt_bank_req <= (needs_bank && (data_accepted || issue_read)) || ((state == S_WAIT) && write_request && access_rvalid);
            pkt_bank_we <= (state == S_WAIT) && write_request && access_rvalid;
            pkt_tpl_req <= needs_template && (data_accepted || issue_read);
            pkt_tpl_we <= needs_template && data_accepted;
            template_written <= needs_template && data_accepted;
            pkt_snap_req <= ((region == REGION_SNAPSHOT) && issue_read) || ((state == S_SNAP) && !pkt_snap_gnt);
        end
    end

    assign pkt_bank_select = header_address[11:10];
    assign pkt_bank_addr = offset[9:2];
    assign pkt_bank_wdata = bank_write_word;
    assign pkt_tpl_addr = offset[7:0];
    assign pkt_tpl_wdata = in_word;
    assign pkt_snap_addr = offset[8:3];

    // Read-modify-write of one lane
    wire bank_word_clk;

    xte_clock_gate u_bank_word_gate (
        .clk         (core_clk),
        .enable      ((state == S_WAIT) && write_request && access_rvalid),
        .test_enable (scan_en),
        .gated_clk   (bank_word_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : merge_lane
            always @(posedge bank_word_clk)
                bank_write_word[32*lane +: 32] <= (offset[1:0] == lane) ? in_word : bank_rdata[32*lane +: 32];
        end
    endgenerate

    // REGISTER BLOCK
    wire [18:0] max_len_written = in_word[18:0];
    reg  [18:0] max_len_clamped;

    always @(*) begin
        if (max_len_written[18:10] == 9'd0)
            max_len_clamped = 19'd1024;
        else if (max_len_written[18] && (max_len_written[17:0] != 18'd0))
            max_len_clamped = 19'd262144;
        else
            max_len_clamped = max_len_written;
    end

    wire config_clk;

    xte_clock_gate u_config_gate (
        .clk         (core_clk),
        .enable      (register_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            cfg_avg_shift <= 3'd2;
            cfg_max_len <= 19'd262144;
            cfg_trim_a <= 12'd0;
            cfg_trim_b <= 12'd0;
        end else begin
            case (offset[7:0])
                8'h02:
                    cfg_avg_shift <= in_word[2:0];
                8'h03:
                    cfg_max_len <= max_len_clamped;
                8'h04: begin
                    cfg_trim_a <= in_word[11:0];
                    cfg_trim_b <= in_word[27:16];
                end
                default: ;
            endcase
        end
    end

    always @(posedge core_clk) begin
        if (!run) begin
            commit_request <= 1'b0;
            valid_clear <= 1'b0;
            skew_write <= 1'b0;
        end else begin
            commit_request <= register_write && (offset[7:0] == 8'h05);
            valid_clear <= register_write && (offset[7:0] == 8'h06);
            skew_write <= register_write && (offset[7:5] == 3'b010);
        end
    end

    wire mask_clk;

    xte_clock_gate u_mask_gate (
        .clk         (core_clk),
        .enable      (register_write && (offset[7:0] == 8'h06)),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    always @(posedge mask_clk)
        valid_clear_mask <= in_word;

    assign skew_index = offset[4:0];
    assign skew_write_data = in_word[4:0];
    assign skew_read_index = offset[4:0];

    reg [15:0] packet_error;

    always @(posedge core_clk) begin
        if (!rst_n)
            packet_error <= 16'd0;
        else if (run && response_start && (state == S_ERROR) && (packet_error != 16'hFFFF))
            packet_error <= packet_error + 16'd1;
    end

    // Register read
    reg [31:0] slot_data;
    reg [31:0] register_data;
    integer    slot;

    always @(*) begin
        slot_data = 32'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1)
            if (offset[4:0] == slot[4:0])
                slot_data = slot_descriptor[32*slot +: 32];
    end

    always @(*) begin
        register_data = 32'd0;
        case (offset[7:0])
            8'h00: register_data = ID_VALUE;
            8'h01: register_data = PARAM_VALUE;
            8'h02: register_data = {29'd0, cfg_avg_shift};
            8'h03: register_data = {13'd0, cfg_max_len};
            8'h04: register_data = {4'd0, cfg_trim_b, 4'd0, cfg_trim_a};
            8'h07: register_data = context_valid;
            8'h08: register_data = {28'd0, averaging_busy, solve_busy, commit_busy, templates_uncommitted};
            8'h10: register_data = {count_restart, count_orphan_end};
            8'h11: register_data = {count_overlong, count_short};
            8'h12: register_data = {packet_error, count_dropped};
            8'h13: register_data = {next_sequence, count_unsupported};
            default: begin
                if (offset[7:5] == 3'b001)
                    register_data = slot_data;
                if (offset[7:5] == 3'b010)
                    register_data = {27'd0, skew_read_data};
            end
        endcase
    end

    // Read data capture
    reg [31:0] bank_lane;
    reg [31:0] snapshot_lane;

    always @(*) begin
        case (offset[1:0])
            2'd0:    bank_lane = bank_rdata[31:0];
            2'd1:    bank_lane = bank_rdata[63:32];
            2'd2:    bank_lane = bank_rdata[95:64];
            default: bank_lane = bank_rdata[127:96];
        endcase
        case (offset[2:0])
            3'd0:    snapshot_lane = snap_rdata[31:0];
            3'd1:    snapshot_lane = snap_rdata[63:32];
            3'd2:    snapshot_lane = snap_rdata[95:64];
            3'd3:    snapshot_lane = snap_rdata[127:96];
            3'd4:    snapshot_lane = snap_rdata[159:128];
            3'd5:    snapshot_lane = snap_rdata[191:160];
            3'd6:    snapshot_lane = snap_rdata[223:192];
            default: snapshot_lane = snap_rdata[255:224];
        endcase
    end

    wire read_word_clk;

    xte_clock_gate u_read_word_gate (
        .clk         (core_clk),
        .enable      ((state == S_ISSUE) || ((state == S_WAIT) && access_rvalid)),
        .test_enable (scan_en),
        .gated_clk   (read_word_clk)
    );

    always @(posedge read_word_clk) begin
        if (state == S_ISSUE)
            read_word <= (in_range && (region == REGION_REGISTER)) ? register_data : 32'd0;
        else if (region == REGION_TEMPLATE)
            read_word <= tpl_rdata;
        else if (region == REGION_BANK)
            read_word <= bank_lane;
        else
            read_word <= snapshot_lane;
    end

    // OUTPUT ARBITER
    // Room is judged from registered flags, so two settle cycles after each packet let its last word reach
    // the write pointer, and a response waits one armed cycle for the flag of its own length.
    wire [4:0] response_words = (state == S_ERROR) ? 5'd1 : {1'b0, length} + 5'd1;

    always @(posedge core_clk) begin
        if (!run) begin
            room_record <= 1'b0;
            room_response <= 1'b0;
        end else begin
            room_record <= (out_free >= 6'd3);
            room_response <= (out_free >= {1'b0, response_words});
        end
    end

    always @(posedge core_clk) begin
        if (!run) begin
            arbiter <= A_IDLE;
            record_index <= 2'd0;
            record_taken <= 1'b0;
            response_armed <= 1'b0;
        end else begin
            response_armed <= response_pending;
            record_taken <= (arbiter == A_RECORD) && (record_index == 2'd2);
            case (arbiter)
                A_IDLE: begin
                    record_index <= 2'd1;
                    if (record_start)
                        arbiter <= A_RECORD;
                    else if (response_start)
                        arbiter <= (state == S_ERROR) ? A_SETTLE : A_RESPONSE;
                end
                A_RECORD: begin
                    record_index <= record_index + 2'd1;
                    if (record_index == 2'd2)
                        arbiter <= A_SETTLE;
                end
                A_RESPONSE:
                    if (response_write && last_word)
                        arbiter <= A_SETTLE;
                A_SETTLE:
                    arbiter <= A_SETTLE_LAST;
                default:
                    arbiter <= A_IDLE;
            endcase
        end
    end

    // Output word register
    reg        out_valid;
    reg        out_last;
    reg [31:0] out_data;

    wire [31:0] response_header = (state == S_ERROR) ? {TYPE_ERROR, 4'd0, header_address} : status_request ? {TYPE_STATUS, 4'd4, 24'd0} : {TYPE_READ, length, header_address};

    always @(posedge core_clk) begin
        if (!run) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else begin
            out_valid <= record_start || (arbiter == A_RECORD) || response_start || response_write;
            if (record_start)
                out_last <= 1'b0;
            else if (arbiter == A_RECORD)
                out_last <= (record_index == 2'd2);
            else if (response_start)
                out_last <= (state == S_ERROR);
            else
                out_last <= last_word;
        end
    end

    always @(posedge core_clk) begin
        if (record_start)
            out_data <= record_word0;
        else if (arbiter == A_RECORD)
            out_data <= (record_index == 2'd1) ? record_word1 : record_word2;
        else if (response_start)
            out_data <= response_header;
        else
            out_data <= read_word;
    end

    assign out_write = out_valid;
    assign out_write_data = {out_last, out_data};

endmodule
