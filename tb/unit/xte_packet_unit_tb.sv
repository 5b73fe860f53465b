module xte_packet_unit_tb;

parameter TILE_LAGS = 4;
parameter TRAFFIC_REQUESTS = 3000;

localparam SLOTS = 64 / (4 * TILE_LAGS);
localparam CONTEXTS = (256 / (2 * TILE_LAGS) < 32) ? 256 / (2 * TILE_LAGS) : 32;

localparam int REGION_NONE = 0;
localparam int REGION_REGISTER = 1;
localparam int REGION_TEMPLATE = 2;
localparam int REGION_BANK = 3;
localparam int REGION_SNAPSHOT = 4;

localparam int RESET_CORE = 1;
localparam int RESET_FABRIC = 2;
localparam int RESET_BOTH = 3;

int errors = 0;

task automatic fail(string message);
    if (errors < 20)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
endtask

// CLOCKS
logic core_clk = 1'b0;
logic fab_clk = 1'b0;

initial begin
    #0.2;
    forever
        #0.4444 core_clk = ~core_clk;
end

initial begin
    #0.73;
    forever
        #1.25 fab_clk = ~fab_clk;
end

// DUT
logic         core_rst_n = 1'b0;
logic         fab_rst_n = 1'b0;
logic [31:0]  pkt_in_data = '0;
logic         pkt_in_last = 1'b0;
logic         pkt_in_valid = 1'b0;
wire          pkt_in_ready;
wire  [31:0]  pkt_out_data;
wire          pkt_out_last;
wire          pkt_out_valid;
logic         pkt_out_ready = 1'b0;
wire  [2:0]   cfg_avg_shift;
wire  [18:0]  cfg_max_len;
wire  [11:0]  cfg_trim_a;
wire  [11:0]  cfg_trim_b;
wire          commit_request;
wire          valid_clear;
wire  [31:0]  valid_clear_mask;
wire          skew_write;
wire  [4:0]   skew_index;
wire  [4:0]   skew_write_data;
wire  [4:0]   skew_read_index;
logic [4:0]   skew_read_data;
logic [15:0]  status_count [7];
logic [32*SLOTS-1:0] slot_descriptor;
logic [31:0]  context_valid;
logic [3:0]   state_bits;
wire          pkt_bank_claim;
logic         pkt_bank_own;
wire          pkt_bank_req;
wire          pkt_bank_we;
wire  [1:0]   pkt_bank_select;
wire  [7:0]   pkt_bank_addr;
wire  [127:0] pkt_bank_wdata;
logic         pkt_bank_rvalid;
logic [127:0] bank_rdata;
wire          pkt_tpl_claim;
logic         pkt_tpl_own;
wire          pkt_tpl_req;
wire          pkt_tpl_we;
wire  [7:0]   pkt_tpl_addr;
wire  [31:0]  pkt_tpl_wdata;
wire          template_written;
logic         pkt_tpl_rvalid;
logic [31:0]  tpl_rdata;
wire          pkt_snap_req;
wire  [5:0]   pkt_snap_addr;
wire          pkt_snap_gnt;
logic         pkt_snap_rvalid;
logic [255:0] snap_rdata;
logic         record_valid;
logic [31:0]  record_word [3];
wire          record_taken;

xte_packet #(
    .TILE_LAGS (TILE_LAGS)
) dut (
    .core_clk              (core_clk),
    .fab_clk               (fab_clk),
    .core_rst_n            (core_rst_n),
    .fab_rst_n             (fab_rst_n),
    .scan_en               (1'b0),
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
    .count_orphan_end      (status_count[0]),
    .count_restart         (status_count[1]),
    .count_short           (status_count[2]),
    .count_overlong        (status_count[3]),
    .count_dropped         (status_count[4]),
    .count_unsupported     (status_count[5]),
    .next_sequence         (status_count[6]),
    .slot_descriptor       (slot_descriptor),
    .context_valid         (context_valid),
    .templates_uncommitted (state_bits[0]),
    .commit_busy           (state_bits[1]),
    .solve_busy            (state_bits[2]),
    .averaging_busy        (state_bits[3]),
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
    .record_word0          (record_word[0]),
    .record_word1          (record_word[1]),
    .record_word2          (record_word[2]),
    .record_taken          (record_taken)
);

// Port state seen from inside, used only to classify reset outcomes
wire [1:0] fabric_state = dut.u_fabric.state;
wire       port_open = (fabric_state == 2'd2);
int        epoch;

always @(posedge fab_clk)
    if (fabric_state != 2'd0 && (dut.u_fabric.state_next == 2'd0 || !fab_rst_n))
        epoch <= epoch + 1;

// Transfers as seen at the rising edge
bit          in_handshake;
bit          in_handshake_open;
bit          out_handshake;
logic [32:0] out_word_taken;

always @(posedge fab_clk) begin
    in_handshake <= pkt_in_valid && pkt_in_ready;
    in_handshake_open <= port_open;
    out_handshake <= pkt_out_valid && pkt_out_ready;
    out_word_taken <= {pkt_out_last, pkt_out_data};
end

// CORE-SIDE STAND-INS
// Token holders other than the port take each token at random for random spans.
int other_hold_percent = 2;
int snapshot_refuse_percent = 30;

logic [127:0] bank_memory [4][256];
logic [31:0]  template_memory [256];
logic [255:0] snapshot_memory [64];
logic [4:0]   skew_table [32];

int bank_token;     // 0 free, 1 other unit, 2 packet port
int bank_other_left;
int template_token;
int template_other_left;

logic [2:0]   bank_read_valid;
logic [127:0] bank_read_pipe [3];
logic [2:0]   template_read_valid;
logic [31:0]  template_read_pipe [3];
logic [2:0]   snapshot_read_valid;
logic [255:0] snapshot_read_pipe [3];
logic         snapshot_allow;

assign pkt_snap_gnt = pkt_snap_req && snapshot_allow;
assign pkt_bank_rvalid = bank_read_valid[2];
assign pkt_tpl_rvalid = template_read_valid[2];
assign pkt_snap_rvalid = snapshot_read_valid[2];

// Read data is only defined in the rvalid cycle; other cycles carry noise
logic [31:0] noise;

always @(posedge core_clk)
    noise <= $urandom();

always @(*) begin
    bank_rdata = bank_read_valid[2] ? bank_read_pipe[2] : {4{noise}};
    tpl_rdata = template_read_valid[2] ? template_read_pipe[2] : ~noise;
    snap_rdata = snapshot_read_valid[2] ? snapshot_read_pipe[2] : {8{noise ^ 32'h5A5A5A5A}};
    skew_read_data = skew_table[skew_read_index];
end

int commit_pulses;
int template_write_pulses;
logic [31:0] valid_clear_seen [$];

always @(posedge core_clk) begin
    // bank token
    if (!core_rst_n) begin
        bank_token <= 0;
        pkt_bank_own <= 1'b0;
    end else begin
        case (bank_token)
            0: begin
                if ($urandom_range(99) < other_hold_percent) begin
                    bank_token <= 1;
                    bank_other_left <= $urandom_range(1, 90);
                end else if (pkt_bank_claim) begin
                    bank_token <= 2;
                    pkt_bank_own <= 1'b1;
                end
            end
            1: begin
                bank_other_left <= bank_other_left - 1;
                if (bank_other_left <= 1)
                    bank_token <= 0;
            end
            default: begin
                if (!pkt_bank_claim) begin
                    bank_token <= 0;
                    pkt_bank_own <= 1'b0;
                end
            end
        endcase
    end

    // template token
    if (!core_rst_n) begin
        template_token <= 0;
        pkt_tpl_own <= 1'b0;
    end else begin
        case (template_token)
            0: begin
                if ($urandom_range(99) < other_hold_percent) begin
                    template_token <= 1;
                    template_other_left <= $urandom_range(1, 90);
                end else if (pkt_tpl_claim) begin
                    template_token <= 2;
                    pkt_tpl_own <= 1'b1;
                end
            end
            1: begin
                template_other_left <= template_other_left - 1;
                if (template_other_left <= 1)
                    template_token <= 0;
            end
            default: begin
                if (!pkt_tpl_claim) begin
                    template_token <= 0;
                    pkt_tpl_own <= 1'b0;
                end
            end
        endcase
    end

    // memories
    if (pkt_bank_req && !pkt_bank_own)
        fail("bank access without the bank token");
    if (pkt_tpl_req && !pkt_tpl_own)
        fail("template access without the template token");
    bank_read_valid <= {bank_read_valid[1:0], pkt_bank_req && !pkt_bank_we};
    bank_read_pipe[0] <= bank_memory[pkt_bank_select][pkt_bank_addr];
    bank_read_pipe[1] <= bank_read_pipe[0];
    bank_read_pipe[2] <= bank_read_pipe[1];
    if (pkt_bank_req && pkt_bank_we)
        bank_memory[pkt_bank_select][pkt_bank_addr] <= pkt_bank_wdata;
    template_read_valid <= {template_read_valid[1:0], pkt_tpl_req && !pkt_tpl_we};
    template_read_pipe[0] <= template_memory[pkt_tpl_addr];
    template_read_pipe[1] <= template_read_pipe[0];
    template_read_pipe[2] <= template_read_pipe[1];
    if (pkt_tpl_req && pkt_tpl_we)
        template_memory[pkt_tpl_addr] <= pkt_tpl_wdata;
    if (template_written != (pkt_tpl_req && pkt_tpl_we))
        fail("template_written does not match the template write");
    snapshot_read_valid <= {snapshot_read_valid[1:0], pkt_snap_gnt};
    snapshot_read_pipe[0] <= snapshot_memory[pkt_snap_addr];
    snapshot_read_pipe[1] <= snapshot_read_pipe[0];
    snapshot_read_pipe[2] <= snapshot_read_pipe[1];
    if ($urandom_range(199) == 0)
        snapshot_allow <= 1'b0;
    else if (!snapshot_allow)
        snapshot_allow <= ($urandom_range(19) == 0);
    else
        snapshot_allow <= ($urandom_range(99) >= snapshot_refuse_percent);

    // feeder skew table
    if (!core_rst_n) begin
        for (int index = 0; index < 32; index++)
            skew_table[index] <= 5'd0;
    end else if (skew_write) begin
        skew_table[skew_index] <= skew_write_data;
    end

    // a waiting record goes ahead of any response
    if (record_valid && dut.u_core.response_start)
        fail("response started while a record was waiting");

    // command pulses
    if (commit_request)
        commit_pulses <= commit_pulses + 1;
    if (template_written)
        template_write_pulses <= template_write_pulses + 1;
    if (valid_clear)
        valid_clear_seen.push_back(valid_clear_mask);
end

// SOLVER STAND-IN
// Records wait in registers until record_taken, and a core reset loses a waiting record.
logic [95:0] records_to_offer [$];
logic [95:0] offered_record;
int          record_serial = 0;

class Expected;
    logic [32:0] words [$];
    bit          droppable;
    string       name;
endclass

Expected expected_records [$];
Expected expected_responses [$];

always @(posedge core_clk) begin : solver
    Expected record;
    if (record_taken && !record_valid)
        fail("record_taken without a record");
    if (record_valid && record_taken) begin
        // taken in the cycle a core reset arrives, it may still leave the port
        record = new;
        record.words.push_back({1'b0, offered_record[31:0]});
        record.words.push_back({1'b0, offered_record[63:32]});
        record.words.push_back({1'b1, offered_record[95:64]});
        record.droppable = !core_rst_n;
        record.name = "record";
        expected_records.push_back(record);
    end
    if (!core_rst_n || (record_valid && record_taken)) begin
        record_valid <= 1'b0;
    end else if (!record_valid && records_to_offer.size() != 0) begin
        offered_record <= records_to_offer[0];
        record_word[0] <= records_to_offer[0][31:0];
        record_word[1] <= records_to_offer[0][63:32];
        record_word[2] <= records_to_offer[0][95:64];
        record_valid <= 1'b1;
        void'(records_to_offer.pop_front());
    end
end

function automatic logic [95:0] new_record();
    logic [95:0] value;
    record_serial++;
    value[31:0] = {4'hC, 4'd2, 3'd0, 5'(record_serial), 16'(record_serial * 7)};
    value[63:32] = $urandom();
    value[95:64] = {23'd0, 9'($urandom())};
    return value;
endfunction

// SHADOW REGISTER AND MEMORY STATE
logic [2:0]   shadow_ctrl;
logic [18:0]  shadow_max_len;
logic [11:0]  shadow_trim_a;
logic [11:0]  shadow_trim_b;
logic [4:0]   shadow_skew [32];
logic [15:0]  shadow_errors;
logic [127:0] shadow_bank [4][256];
logic [31:0]  shadow_template [256];
int           expected_commits = 0;
int           expected_template_writes = 0;
logic [31:0]  expected_valid_clears [$];

task automatic shadow_core_reset();
    shadow_ctrl = 3'd2;
    shadow_max_len = 19'd262144;
    shadow_trim_a = '0;
    shadow_trim_b = '0;
    for (int index = 0; index < 32; index++)
        shadow_skew[index] = '0;
    shadow_errors = '0;
endtask

function automatic void decode_address(input logic [23:0] address, output int region, output int offset, output int size);
    region = REGION_NONE;
    offset = 0;
    size = 0;
    if (address < 24'h000100) begin
        region = REGION_REGISTER;
        offset = address;
        size = 256;
    end else if (address >= 24'h010000 && address < 24'h010100) begin
        region = REGION_TEMPLATE;
        offset = address - 24'h010000;
        size = 256;
    end else if (address >= 24'h020000 && address < 24'h021000) begin
        region = REGION_BANK;
        offset = address[9:0];
        size = 1024;
    end else if (address >= 24'h030000 && address < 24'h030200) begin
        region = REGION_SNAPSHOT;
        offset = address - 24'h030000;
        size = 512;
    end
endfunction

function automatic logic [31:0] register_value(int offset);
    logic [31:0] value = '0;
    case (offset)
        8'h00: value = 32'h58544501;
        8'h01: value = (SLOTS << 20) | (CONTEXTS << 12) | ((8 * TILE_LAGS) << 4) | TILE_LAGS;
        8'h02: value = {29'd0, shadow_ctrl};
        8'h03: value = {13'd0, shadow_max_len};
        8'h04: value = {4'd0, shadow_trim_b, 4'd0, shadow_trim_a};
        8'h07: value = context_valid;
        8'h08: value = {28'd0, state_bits};
        8'h10: value = {status_count[1], status_count[0]};
        8'h11: value = {status_count[3], status_count[2]};
        8'h12: value = {shadow_errors, status_count[4]};
        8'h13: value = {status_count[6], status_count[5]};
        default: begin
            if (offset >= 8'h20 && offset < 8'h20 + SLOTS)
                value = slot_descriptor[32*(offset - 8'h20) +: 32];
            if (offset >= 8'h40 && offset < 8'h60)
                value = {27'd0, shadow_skew[offset - 8'h40]};
        end
    endcase
    return value;
endfunction

function automatic logic [31:0] shadow_read(logic [23:0] header_address, int index);
    int region;
    int offset;
    int size;
    decode_address(header_address, region, offset, size);
    offset += index;
    if (offset >= size)
        return 32'd0;
    case (region)
        REGION_REGISTER: return register_value(offset);
        REGION_TEMPLATE: return shadow_template[offset];
        REGION_BANK:     return shadow_bank[header_address[11:10]][offset[9:2]][32*offset[1:0] +: 32];
        REGION_SNAPSHOT: return snapshot_memory[offset[8:3]][32*offset[2:0] +: 32];
        default:         return 32'd0;
    endcase
endfunction

task automatic shadow_write(logic [23:0] header_address, int index, logic [31:0] data);
    int region;
    int offset;
    int size;
    decode_address(header_address, region, offset, size);
    offset += index;
    if (offset >= size)
        return;
    case (region)
        REGION_REGISTER: begin
            case (offset)
                8'h02: shadow_ctrl = data[2:0];
                8'h03: begin
                    if (data[18:0] < 19'd1024)
                        shadow_max_len = 19'd1024;
                    else if (data[18:0] > 19'd262144)
                        shadow_max_len = 19'd262144;
                    else
                        shadow_max_len = data[18:0];
                end
                8'h04: begin
                    shadow_trim_a = data[11:0];
                    shadow_trim_b = data[27:16];
                end
                8'h05: expected_commits++;
                8'h06: expected_valid_clears.push_back(data);
                default:
                    if (offset >= 8'h40 && offset < 8'h60)
                        shadow_skew[offset - 8'h40] = data[4:0];
            endcase
        end
        REGION_TEMPLATE: begin
            shadow_template[offset] = data;
            expected_template_writes++;
        end
        REGION_BANK:
            shadow_bank[header_address[11:10]][offset[9:2]][32*offset[1:0] +: 32] = data;
        default: ;
    endcase
endtask

// PACKET DRIVER (fabric peer)
class Packet;
    logic [32:0] words [$];
    int          stall_after = -1;  // word index after which the peer holds valid low
    int          stall_cycles = 0;
    int          header_epoch = -1;
    bit          header_taken = 0;
    bit          last_taken = 0;
    bit          aborted = 0;
    bit          scored = 1;        // expected outcome is taken from the shadow state when the header is taken
    string       name;
endclass

Packet send_queue [$];
Packet current_packet;
bit    have_packet = 1'b0;  // class handles are not compared with null in expressions
int    gap_percent = 20;
int    word_index = 0;
int    stall_left = 0;

initial begin
    forever begin
        @(posedge fab_clk);
        #0.05;

        if (in_handshake) begin
            if (!have_packet) begin
                fail("transfer on pkt_in without a word offered");
            end else begin
                if (word_index == 0) begin
                    if (current_packet.scored)
                        expect_response(current_packet, current_packet.name);
                    current_packet.header_taken = 1'b1;
                    current_packet.header_epoch = epoch;
                    if (!in_handshake_open)
                        fail("header taken while the port is not open");
                end
                if (pkt_in_last) begin
                    current_packet.last_taken = 1'b1;
                    have_packet = 1'b0;
                end else begin
                    if (word_index == current_packet.stall_after)
                        stall_left = current_packet.stall_cycles;
                    word_index++;
                end
            end
        end

        if (!fab_rst_n && pkt_in_ready)
            fail("pkt_in_ready high during fabric reset");

        // the peer sits in the fabric domain, so a fabric reset drops its packet
        if (!fab_rst_n && have_packet) begin
            current_packet.aborted = 1'b1;
            have_packet = 1'b0;
        end

        if (!have_packet && send_queue.size() != 0 && fab_rst_n) begin
            current_packet = send_queue.pop_front();
            have_packet = 1'b1;
            word_index = 0;
            stall_left = 0;
        end

        if (!have_packet || !fab_rst_n) begin
            pkt_in_valid = 1'b0;
        end else if (stall_left != 0) begin
            stall_left--;
            pkt_in_valid = 1'b0;
        end else if (pkt_in_valid && !in_handshake) begin
            pkt_in_valid = 1'b1;
        end else if ($urandom_range(99) < gap_percent) begin
            pkt_in_valid = 1'b0;
        end else begin
            pkt_in_valid = 1'b1;
            pkt_in_data = current_packet.words[word_index][31:0];
            pkt_in_last = current_packet.words[word_index][32];
        end
    end
end

// OUTPUT MONITOR (fabric peer)
int          ready_percent = 100;
int          ready_stall_after = -1;  // stall pkt_out_ready after this many words of the next packet
int          ready_stall_cycles = 0;
int          ready_stall_left = 0;
bit          out_valid_seen = 1'b0;
logic [32:0] out_word_seen;
bit          out_ready_driven = 1'b0;
bit          fab_reset_seen = 1'b0;
logic [32:0] packet_words [$];
int          packets_seen = 0;
int          records_seen = 0;
int          cut_packets = 0;
event        response_header_taken;

task automatic match_packet();
    logic [3:0] kind = packet_words[0][31:28];
    Expected expected;
    bit matched = 1'b0;
    packets_seen++;
    if (packet_words.size() > 16)
        fail($sformatf("packet of %0d words", packet_words.size()));
    if (kind == 4'hC) begin
        records_seen++;
        while (expected_records.size() != 0 && !matched) begin
            expected = expected_records.pop_front();
            matched = (expected.words == packet_words);
            if (!matched && !expected.droppable)
                fail($sformatf("record %h does not match the expected %h", packet_words[0], expected.words[0]));
            if (!matched && !expected.droppable)
                return;
        end
        if (!matched)
            fail($sformatf("unexpected record %h", packet_words[0]));
    end else begin
        while (expected_responses.size() != 0 && !matched) begin
            expected = expected_responses.pop_front();
            matched = (expected.words == packet_words);
            if (!matched && !expected.droppable) begin
                fail($sformatf("response %h (%0d words) does not match the expected %s %h (%0d words)", packet_words[0], packet_words.size(), expected.name, expected.words[0], expected.words.size()));
                for (int index = 0; index < packet_words.size() && index < expected.words.size(); index++)
                    if (packet_words[index] != expected.words[index])
                        $display("    word %0d: %h expected %h", index, packet_words[index], expected.words[index]);
                return;
            end
        end
        if (!matched)
            fail($sformatf("unexpected response %h", packet_words[0]));
    end
endtask

initial begin
    forever begin
        @(posedge fab_clk);
        #0.05;

        if (!fab_rst_n && pkt_out_valid)
            fail("pkt_out_valid high during fabric reset");

        if (fab_reset_seen || !fab_rst_n) begin
            // a fabric reset cuts the packet on pkt_out
            if (packet_words.size() != 0)
                cut_packets++;
            packet_words.delete();
        end else begin
            if (out_valid_seen && !out_ready_driven && (!pkt_out_valid || {pkt_out_last, pkt_out_data} !== out_word_seen) && fab_rst_n)
                fail("pkt_out word changed before it was taken");
            if (out_handshake) begin
                packet_words.push_back(out_word_taken);
                if (packet_words.size() == 1 && out_word_taken[31:28] == 4'hA)
                    ->response_header_taken;
                if (out_word_taken[32]) begin
                    match_packet();
                    packet_words.delete();
                end else begin
                    if (!pkt_out_valid)
                        fail("gap inside an outgoing packet while pkt_out_ready was high");
                    if (ready_stall_after >= 0 && packet_words.size() == ready_stall_after) begin
                        ready_stall_left = ready_stall_cycles;
                        ready_stall_after = -1;
                    end
                end
            end
        end

        if (ready_stall_left != 0) begin
            ready_stall_left--;
            pkt_out_ready = 1'b0;
        end else begin
            pkt_out_ready = ($urandom_range(99) < ready_percent);
        end
        out_ready_driven = pkt_out_ready;
        out_valid_seen = pkt_out_valid;
        out_word_seen = {pkt_out_last, pkt_out_data};
        fab_reset_seen = !fab_rst_n;
    end
end

// CROSSING CHECKS
// Every value entering a pointer synchronizer differs in at most one bit from the value one source cycle
// before, so a sample taken while it changes is either of two neighbouring counts. Only the edge at which
// a clear parks the pointers is exempt, because the reader is closed then. Values are seen before each edge.
int gray_steps = 0;

task automatic check_gray(string name, logic [5:0] previous, logic [5:0] current, bit cleared);
    if (!cleared && $countones(previous ^ current) > 1)
        fail($sformatf("%s steps from %b to %b in one cycle", name, previous, current));
    if (!cleared && previous != current)
        gray_steps++;
endtask

logic [5:0] in_write_gray = '0;
logic [5:0] in_read_gray = '0;
logic [5:0] out_write_gray = '0;
logic [5:0] out_read_gray = '0;
bit         in_write_cleared = 1'b0;
bit         in_read_cleared = 1'b0;
bit         out_write_cleared = 1'b0;
bit         out_read_cleared = 1'b0;

always @(posedge core_clk) begin
    check_gray("input FIFO read pointer", in_read_gray, dut.u_in_fifo.u_read_pointer_sync.data_in, in_read_cleared);
    check_gray("output FIFO write pointer", out_write_gray, dut.u_out_fifo.u_write_pointer_sync.data_in, out_write_cleared);
    in_read_gray <= dut.u_in_fifo.u_read_pointer_sync.data_in;
    out_write_gray <= dut.u_out_fifo.u_write_pointer_sync.data_in;
    in_read_cleared <= dut.u_in_fifo.read_clear;
    out_write_cleared <= dut.u_out_fifo.write_clear;
end

always @(posedge fab_clk) begin
    check_gray("input FIFO write pointer", in_write_gray, dut.u_in_fifo.u_write_pointer_sync.data_in, in_write_cleared);
    check_gray("output FIFO read pointer", out_read_gray, dut.u_out_fifo.u_read_pointer_sync.data_in, out_read_cleared);
    in_write_gray <= dut.u_in_fifo.u_write_pointer_sync.data_in;
    out_read_gray <= dut.u_out_fifo.u_read_pointer_sync.data_in;
    in_write_cleared <= dut.u_in_fifo.write_clear;
    out_read_cleared <= dut.u_out_fifo.read_clear;
end

// REQUEST GENERATION
function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] length, logic [23:0] address);
    return {opcode, length, address};
endfunction

task automatic expect_response(Packet request, string name);
    logic [31:0] head = request.words[0][31:0];
    logic [3:0]  opcode = head[31:28];
    logic [3:0]  length = head[27:24];
    int          data_words = request.words.size() - 1;
    Expected     response = new;
    bit          error;
    response.droppable = 1'b0;
    response.name = name;
    case (opcode)
        4'h1: begin
            for (int index = 0; index < data_words && index < length; index++)
                shadow_write(head[23:0], index, request.words[index + 1][31:0]);
            error = (length == 0) || (data_words != length);
        end
        4'h2: error = (length == 0) || (data_words != 0);
        4'h3: error = (data_words != 0);
        default: error = 1'b1;
    endcase
    if (error) begin
        response.words.push_back({1'b1, 4'hE, 4'd0, head[23:0]});
        shadow_errors = (shadow_errors == 16'hFFFF) ? shadow_errors : shadow_errors + 16'd1;
    end else if (opcode == 4'h2) begin
        response.words.push_back({1'b0, 4'hA, length, head[23:0]});
        for (int index = 0; index < length; index++)
            response.words.push_back({index == length - 1, shadow_read(head[23:0], index)});
    end else if (opcode == 4'h3) begin
        response.words.push_back({1'b0, 4'hB, 4'd4, 24'd0});
        for (int index = 0; index < 4; index++)
            response.words.push_back({index == 3, shadow_read(24'h000010, index)});
    end
    if (response.words.size() != 0)
        expected_responses.push_back(response);
endtask

function automatic logic [23:0] random_address();
    int choice = $urandom_range(99);
    int region_end;
    logic [23:0] base;
    if (choice < 30) begin
        base = 24'h000000;
        region_end = 256;
    end else if (choice < 50) begin
        base = 24'h010000;
        region_end = 256;
    end else if (choice < 75) begin
        base = 24'h020000 + 24'($urandom_range(3)) * 24'h400;
        region_end = 1024;
    end else if (choice < 92) begin
        base = 24'h030000;
        region_end = 512;
    end else begin
        return 24'($urandom());
    end
    // bursts often run over the end of their region
    if ($urandom_range(3) == 0)
        return base + 24'(region_end - $urandom_range(1, 16));
    if (base == 24'h000000 && $urandom_range(1) == 0)
        return 24'($urandom_range(0, 8'h14));
    if (base == 24'h000000 && $urandom_range(1) == 0)
        return 24'h40 + 24'($urandom_range(31));
    return base + 24'($urandom_range(region_end - 1));
endfunction

function automatic Packet random_request();
    Packet request = new;
    int kind = $urandom_range(99);
    logic [23:0] address = random_address();
    int length = $urandom_range(1, 15);
    int data_words;
    if (kind < 35) begin
        // WRITE, sometimes with the wrong number of data words
        data_words = length;
        if ($urandom_range(9) == 0)
            data_words = $urandom_range(0, length);
        if ($urandom_range(19) == 0)
            data_words = length + $urandom_range(1, 8);
        if ($urandom_range(29) == 0)
            length = 0;
        // COMMIT and VALID_CLEAR are written alone so pulses stay countable
        request.words.push_back({data_words == 0, header(4'h1, 4'(length), address)});
        for (int index = 0; index < data_words; index++)
            request.words.push_back({index == data_words - 1, $urandom()});
    end else if (kind < 80) begin
        data_words = ($urandom_range(19) == 0) ? $urandom_range(1, 3) : 0;
        if ($urandom_range(29) == 0)
            length = 0;
        request.words.push_back({data_words == 0, header(4'h2, 4'(length), address)});
        for (int index = 0; index < data_words; index++)
            request.words.push_back({index == data_words - 1, $urandom()});
    end else if (kind < 90) begin
        data_words = ($urandom_range(9) == 0) ? 1 : 0;
        request.words.push_back({data_words == 0, header(4'h3, 4'($urandom()), 24'($urandom()))});
        if (data_words != 0)
            request.words.push_back({1'b1, $urandom()});
    end else begin
        logic [3:0] opcode = 4'($urandom_range(4, 15));
        if ($urandom_range(1) == 0)
            opcode = 4'h0;
        data_words = $urandom_range(0, 4);
        request.words.push_back({data_words == 0, header(opcode, 4'($urandom()), 24'($urandom()))});
        for (int index = 0; index < data_words; index++)
            request.words.push_back({index == data_words - 1, $urandom()});
    end
    return request;
endfunction

task automatic send(Packet request, string name);
    request.name = name;
    send_queue.push_back(request);
endtask

// WAITS
// A WRITE has no response, so completion is judged from the parser being idle with nothing to read
int core_quiet;

always @(posedge core_clk)
    if (dut.u_core.state == 4'd0 && !dut.u_core.in_valid && dut.u_core.in_idle && !pkt_in_valid)
        core_quiet <= core_quiet + 1;
    else
        core_quiet <= 0;

task automatic wait_core(int cycles);
    repeat (cycles)
        @(posedge core_clk);
endtask

task automatic wait_idle(int limit, string where);
    int waited = 0;
    while (waited < limit) begin
        wait_core(1);
        waited++;
        if (send_queue.size() == 0 && !have_packet && expected_responses.size() == 0 && expected_records.size() == 0 && records_to_offer.size() == 0 && !record_valid && packet_words.size() == 0 && core_quiet >= 10)
            break;
    end
    if (waited >= limit) begin
        fail($sformatf("%s: traffic did not drain (%0d requests, %0d responses, %0d records outstanding)", where, send_queue.size() + have_packet, expected_responses.size(), expected_records.size() + records_to_offer.size() + record_valid));
        expected_responses.delete();
        expected_records.delete();
        send_queue.delete();
    end
    wait_core(20);
endtask

task automatic wait_open(int limit, string where);
    int waited = 0;
    while (!port_open && waited < limit) begin
        wait_core(1);
        waited++;
    end
    if (!port_open)
        fail($sformatf("%s: port did not reopen", where));
endtask

// FINAL STATE CHECKS
task automatic check_state(string where);
    if (cfg_avg_shift !== shadow_ctrl || cfg_max_len !== shadow_max_len || cfg_trim_a !== shadow_trim_a || cfg_trim_b !== shadow_trim_b)
        fail($sformatf("%s: configuration outputs %0d %0d %0d %0d expected %0d %0d %0d %0d", where, cfg_avg_shift, cfg_max_len, cfg_trim_a, cfg_trim_b, shadow_ctrl, shadow_max_len, shadow_trim_a, shadow_trim_b));
    for (int index = 0; index < 32; index++)
        if (skew_table[index] !== shadow_skew[index])
            fail($sformatf("%s: skew %0d is %0d expected %0d", where, index, skew_table[index], shadow_skew[index]));
    for (int bank = 0; bank < 4; bank++)
        for (int word = 0; word < 256; word++)
            if (bank_memory[bank][word] !== shadow_bank[bank][word])
                fail($sformatf("%s: bank %0d word %0d is %h expected %h", where, bank, word, bank_memory[bank][word], shadow_bank[bank][word]));
    for (int word = 0; word < 256; word++)
        if (template_memory[word] !== shadow_template[word])
            fail($sformatf("%s: template word %0d is %h expected %h", where, word, template_memory[word], shadow_template[word]));
    if (commit_pulses != expected_commits)
        fail($sformatf("%s: %0d commit pulses, expected %0d", where, commit_pulses, expected_commits));
    if (template_write_pulses != expected_template_writes)
        fail($sformatf("%s: %0d template writes, expected %0d", where, template_write_pulses, expected_template_writes));
    if (valid_clear_seen != expected_valid_clears)
        fail($sformatf("%s: %0d valid clears, expected %0d", where, valid_clear_seen.size(), expected_valid_clears.size()));
endtask

// RESETS
int cases_in_cut = 0;
int cases_out_cut = 0;
int cases_both_cut = 0;
int cases_closing_outlasts_reset = 0;
int cases_rerun = 0;

task automatic assert_resets(int kind);
    // responses and records in flight may be lost to a reset
    foreach (expected_responses[index])
        expected_responses[index].droppable = 1'b1;
    foreach (expected_records[index])
        expected_records[index].droppable = 1'b1;
    fork
        if (kind & RESET_CORE) begin
            @(posedge core_clk);
            #0.1;
            core_rst_n = 1'b0;
            wait_core(16);
            #0.1;
            core_rst_n = 1'b1;
            if (fabric_state == 2'd2 || fabric_state == 2'd3)
                cases_closing_outlasts_reset++;
        end
        if (kind & RESET_FABRIC) begin
            @(posedge fab_clk);
            #0.1;
            fab_rst_n = 1'b0;
            repeat (8)
                @(posedge fab_clk);
            #0.1;
            fab_rst_n = 1'b1;
        end
    join
    // anything the port accepted up to the reset may be discarded by it
    foreach (expected_responses[index])
        expected_responses[index].droppable = 1'b1;
    foreach (expected_records[index])
        expected_records[index].droppable = 1'b1;
    if (kind & RESET_CORE) begin
        shadow_core_reset();
        // a record waiting when the core reset came is lost with the solver state
        records_to_offer.delete();
    end
endtask

// One reset case: an outgoing packet and an incoming packet are both in progress and the peer stalls both.
task automatic reset_case(int kind, int offset);
    Packet long_read = new;
    Packet cut_write = new;
    Packet check;
    int    epoch_before;
    bit    in_cut;
    bit    out_cut;
    logic [4:0] skew_before [32];
    logic [4:0] skew_values [8];
    string where = $sformatf("%s offset %0d", kind == RESET_CORE ? "core reset" : kind == RESET_FABRIC ? "fabric reset" : "both resets", offset);

    gap_percent = 0;
    ready_percent = 100;
    skew_before = shadow_skew;

    // 16-word response, stalled by the receiver after its fourth word
    long_read.words.push_back({1'b1, header(4'h2, 4'd15, 24'h000000)});
    send(long_read, "long read");
    ready_stall_after = 4;
    ready_stall_cycles = 12;
    @(response_header_taken);

    // 9-word request, stalled by the sender after its fourth word
    cut_write.words.push_back({1'b0, header(4'h1, 4'd8, 24'h000040)});
    for (int index = 0; index < 8; index++) begin
        skew_values[index] = 5'($urandom());
        cut_write.words.push_back({index == 7, 27'($urandom()), skew_values[index]});
    end
    cut_write.scored = 1'b0;
    cut_write.stall_after = 3;
    cut_write.stall_cycles = 14;
    send_queue.push_back(cut_write);

    // a record offered just before the reset
    records_to_offer.push_back(new_record());

    wait_core(offset);
    epoch_before = epoch;
    in_cut = cut_write.header_taken && !cut_write.last_taken;
    out_cut = (packet_words.size() != 0);
    cases_in_cut += in_cut;
    cases_out_cut += out_cut;
    cases_both_cut += in_cut && out_cut;
    assert_resets(kind);

    // a record offered while the port is still closed must wait for it, and a request offered as the reset ends
    records_to_offer.push_back(new_record());
    check = new;
    check.words.push_back({1'b1, header(4'h2, 4'd2, 24'h000000)});
    send(check, "first read after reset");

    wait_open(4000, where);
    while (!cut_write.last_taken && !cut_write.aborted)
        wait_core(1);
    wait_core(60);

    // outcome of the cut request
    if (cut_write.header_taken && cut_write.header_epoch != epoch_before) begin
        // taken after the port reopened, so it runs in full
        cases_rerun++;
        for (int index = 0; index < 8; index++)
            shadow_skew[index] = skew_values[index];
        for (int index = 0; index < 32; index++)
            if (skew_table[index] !== shadow_skew[index])
                fail($sformatf("%s: request taken after reopening left skew %0d at %0d, expected %0d", where, index, skew_table[index], shadow_skew[index]));
    end else if (kind == RESET_FABRIC && cut_write.last_taken) begin
        // complete before the fabric reset: it may have run, fully or as a prefix
        int prefix = 0;
        while (prefix < 8 && skew_table[prefix] === skew_values[prefix])
            prefix++;
        for (int index = prefix; index < 32; index++)
            if (skew_table[index] !== skew_before[index])
                fail($sformatf("%s: skew %0d is %0d, not a prefix of the cut request", where, index, skew_table[index]));
        for (int index = 0; index < 32; index++)
            shadow_skew[index] = skew_table[index];
    end else begin
        for (int index = 0; index < 32; index++)
            if (skew_table[index] !== shadow_skew[index])
                fail($sformatf("%s: cut request left skew %0d at %0d, expected %0d", where, index, skew_table[index], shadow_skew[index]));
    end

    // a full request and a record after the reset
    check = new;
    check.words.push_back({1'b1, header(4'h2, 4'd3, 24'h000002)});
    send(check, "configuration read");
    check = new;
    check.words.push_back({1'b1, header(4'h2, 4'd8, 24'h000040)});
    send(check, "skew read");
    check = new;
    check.words.push_back({1'b1, header(4'h3, 4'd0, 24'd0)});
    send(check, "status");
    wait_idle(6000, where);
    check_state(where);
endtask

// The input FIFO is filled past one wrap with COMMIT writes, so every storage entry holds an old request.
task automatic stale_case();
    Packet request;
    int commits_before;
    if (dut.u_in_fifo.write_binary !== 6'd0 || dut.u_out_fifo.write_binary !== 6'd0)
        fail("stale case does not start from empty FIFO pointers");
    for (int index = 0; index < 17; index++) begin
        request = new;
        request.words.push_back({1'b0, header(4'h1, 4'd1, 24'h000005)});
        request.words.push_back({1'b1, 32'(index)});
        send(request, "commit");
        if (index % 3 == 0) begin
            request = new;
            if (index < 12) begin
                request.words.push_back({1'b1, header(4'h2, 4'd3, 24'h010000 + 24'(index))});
                send(request, "read");
            end else begin
                request.words.push_back({1'b1, header(4'h3, 4'd0, 24'd0)});
                send(request, "status");
            end
        end
    end
    for (int index = 0; index < 4; index++) begin
        request = new;
        if (index < 2) begin
            request.words.push_back({1'b1, header(4'h2, 4'd3, 24'h020000)});
            send(request, "read");
        end else begin
            request.words.push_back({1'b1, header(4'h3, 4'd0, 24'd0)});
            send(request, "status");
        end
    end
    wait_idle(8000, "stale fill");
    if (dut.u_in_fifo.write_binary !== 6'd44 || dut.u_out_fifo.write_binary !== 6'd44)
        fail($sformatf("stale case: FIFO pointers at %0d and %0d, expected 44", dut.u_in_fifo.write_binary, dut.u_out_fifo.write_binary));
    commits_before = commit_pulses;
    check_state("stale fill");

    assert_resets(RESET_FABRIC);
    wait_open(4000, "stale case");
    wait_core(400);
    if (commit_pulses != commits_before)
        fail($sformatf("stale case: %0d old requests ran again", commit_pulses - commits_before));

    request = new;
    request.words.push_back({1'b1, header(4'h2, 4'd2, 24'h000000)});
    send(request, "id read");
    records_to_offer.push_back(new_record());
    wait_idle(4000, "stale case");
    check_state("stale case");
endtask

// Random traffic cut by a reset of a random kind at a random time
task automatic resync_shadow();
    for (int bank = 0; bank < 4; bank++)
        for (int word = 0; word < 256; word++)
            shadow_bank[bank][word] = bank_memory[bank][word];
    for (int word = 0; word < 256; word++)
        shadow_template[word] = template_memory[word];
    for (int index = 0; index < 32; index++)
        shadow_skew[index] = skew_table[index];
    shadow_ctrl = cfg_avg_shift;
    shadow_max_len = cfg_max_len;
    shadow_trim_a = cfg_trim_a;
    shadow_trim_b = cfg_trim_b;
    shadow_errors = dut.u_core.packet_error;
    expected_commits = commit_pulses;
    expected_template_writes = template_write_pulses;
    expected_valid_clears = valid_clear_seen;
endtask

task automatic random_reset_case(int iteration);
    int kind = $urandom_range(1, 3);
    string where = $sformatf("random reset %0d (kind %0d)", iteration, kind);
    gap_percent = $urandom_range(0, 50);
    ready_percent = $urandom_range(30, 100);
    for (int index = $urandom_range(1, 12); index > 0; index--) begin
        send(random_request(), "random request");
        if ($urandom_range(3) == 0)
            records_to_offer.push_back(new_record());
    end
    wait_core($urandom_range(0, 400));
    assert_resets(kind);

    // registers read their reset values once a core reset has ended
    wait_core(1);
    if (kind & RESET_CORE) begin
        if (cfg_avg_shift !== 3'd2 || cfg_max_len !== 19'd262144 || cfg_trim_a !== 12'd0 || cfg_trim_b !== 12'd0 || dut.u_core.packet_error !== 16'd0)
            fail($sformatf("%s: registers not at their reset values", where));
        for (int index = 0; index < 32; index++)
            if (skew_table[index] !== 5'd0)
                fail($sformatf("%s: skew %0d not reset", where, index));
    end

    // the peer offers nothing more from before the reset, and everything still running drains
    send_queue.delete();
    wait_open(6000, where);
    while (have_packet || core_quiet < 10 || !dut.u_out_fifo.read_idle || pkt_out_valid || dut.u_core.arbiter != 3'd0)
        wait_core(1);
    wait_core(100);
    if (packet_words.size() != 0)
        fail($sformatf("%s: packet on pkt_out still open after reopening", where));
    expected_responses.delete();
    expected_records.delete();
    resync_shadow();

    ready_percent = 100;
    traffic(12, where);
endtask

task automatic traffic(int requests, string where);
    for (int index = 0; index < requests; index++) begin
        while (send_queue.size() > 4)
            wait_core(1);
        send(random_request(), $sformatf("request %0d", index));
        if ($urandom_range(19) == 0)
            records_to_offer.push_back(new_record());
        if ($urandom_range(199) == 0) begin
            gap_percent = $urandom_range(0, 80);
            ready_percent = $urandom_range(10, 100);
            other_hold_percent = $urandom_range(0, 10);
            snapshot_refuse_percent = $urandom_range(0, 90);
        end
    end
    wait_idle(40000, where);
    check_state(where);
endtask

// SEQUENCE
string test_name;
int    offsets = 90;

task automatic clear_case_counts();
    cases_in_cut = 0;
    cases_out_cut = 0;
    cases_both_cut = 0;
    cases_closing_outlasts_reset = 0;
    cases_rerun = 0;
    cut_packets = 0;
endtask

task automatic report_case_counts(string name);
    $display("%s: %0d offsets, reset inside an incoming packet %0d, inside an outgoing packet %0d, inside both %0d, port still open or closing at core reset release %0d, request taken after reopening %0d, packets cut on pkt_out %0d, %0d errors so far",
             name, offsets + 1, cases_in_cut, cases_out_cut, cases_both_cut, cases_closing_outlasts_reset, cases_rerun, cut_packets, errors);
endtask

initial begin
    pkt_bank_own = 1'b0;
    pkt_tpl_own = 1'b0;
    record_valid = 1'b0;
    epoch = 0;
    in_handshake = 1'b0;
    in_handshake_open = 1'b0;
    out_handshake = 1'b0;
    bank_token = 0;
    bank_other_left = 0;
    template_token = 0;
    template_other_left = 0;
    bank_read_valid = '0;
    template_read_valid = '0;
    snapshot_read_valid = '0;
    snapshot_allow = 1'b1;
    commit_pulses = 0;
    template_write_pulses = 0;

    if (!$value$plusargs("test=%s", test_name))
        test_name = "all";
    void'($value$plusargs("offsets=%d", offsets));

    for (int index = 0; index < 7; index++)
        status_count[index] = 16'($urandom());
    slot_descriptor = {SLOTS{$urandom()}};
    context_valid = $urandom();
    state_bits = 4'($urandom());
    for (int bank = 0; bank < 4; bank++)
        for (int word = 0; word < 256; word++) begin
            bank_memory[bank][word] = {$urandom(), $urandom(), $urandom(), $urandom()};
            shadow_bank[bank][word] = bank_memory[bank][word];
        end
    for (int word = 0; word < 256; word++) begin
        template_memory[word] = $urandom();
        shadow_template[word] = template_memory[word];
    end
    for (int word = 0; word < 64; word++)
        snapshot_memory[word] = {8{$urandom()}} ^ {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    shadow_core_reset();

    // power-up with both resets
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_core(30);
    #0.05;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_open(2000, "power-up");

    if (test_name == "all" || test_name == "stale") begin
        stale_case();
        $display("stale: %0d errors so far", errors);
    end

    if (test_name == "all" || test_name == "traffic") begin
        traffic(TRAFFIC_REQUESTS, "traffic");
        $display("traffic: %0d packets and %0d records out, %0d errors so far", packets_seen, records_seen, errors);
    end

    if (test_name == "all" || test_name == "reset_core") begin
        clear_case_counts();
        for (int offset = 0; offset <= offsets; offset++)
            reset_case(RESET_CORE, offset);
        report_case_counts("reset_core");
    end

    if (test_name == "all" || test_name == "reset_fabric") begin
        clear_case_counts();
        for (int offset = 0; offset <= offsets; offset++)
            reset_case(RESET_FABRIC, offset);
        report_case_counts("reset_fabric");
    end

    if (test_name == "all" || test_name == "reset_random") begin
        for (int iteration = 0; iteration < 60; iteration++)
            random_reset_case(iteration);
        $display("reset_random: 60 random resets in random traffic, %0d errors so far", errors);
    end

    if (test_name == "all" || test_name == "reset_both") begin
        clear_case_counts();
        for (int offset = 0; offset <= offsets; offset++)
            reset_case(RESET_BOTH, offset);
        report_case_counts("reset_both");
    end

    $display("crossings: %0d Gray pointer steps checked", gray_steps);
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule
