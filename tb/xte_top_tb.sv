module xte_top_tb;

// LIMITS
localparam int LATENCY        = 11;
localparam int MAX_SAMPLES    = 65536;
localparam int MAX_REQUESTS   = 16384;
localparam int MAX_ESTIMATES  = 3072;
localparam int MAX_RESPONSES  = 16384;
localparam int MAX_RESETS     = 256;
localparam int MAX_ALTERNATES = 256;
localparam int MAX_ENDS       = 4096;
localparam int HISTORY        = 64;
localparam int LATENCY_SCAN   = 21;
localparam int RESET_DEPTH    = 4;        // synchronizer and tree of each reset
localparam int CORE_RESET_MIN = 16;
localparam int FAB_RESET_MIN  = 8;
localparam int CUT_SPAN       = 12;       // fab cycles swept from a cut response's header
localparam int CUT_SPAN_IN    = 14;       // and from a cut request's, until its response shows
localparam int CUT_STALL      = 6;        // longer than a minimum core reset
localparam int CUT_TIMEOUT    = 400;
localparam int CUT_REACH      = 64;       // core cycles a cut group may start after its reset
localparam int CLOSED_MIN     = 4;        // two synchronizer crossings of parked
localparam int CLOSE_IN       = 5;        // fab edge after close_req from which no header is taken
localparam int CLOSE_OUT      = 6;        // and none appears on pkt_out
localparam int REOPEN_MIN     = 3;        // fab edges after the core's reset ends
localparam int PAIR_SPAN      = 12;       // fab cycles swept after the release of the reset before
localparam int PAIR_REACH     = 40;       // fab cycles after a release that count as the handshake
localparam int DRAIN_CYCLES   = 8000;
localparam int QUIET_CYCLES   = 600;      // core cycles after the last marker
localparam int QUIET_FAB      = 64;
localparam int ESTIMATE_LIMIT = 4000;
localparam int REPORT_LIMIT   = 40;

localparam logic [31:0] ID_VALUE     = 32'h5854_4501;
localparam logic [31:0] PROBE_HEADER = 32'h2200_0000;   // READ of ID and PARAM

localparam logic [3:0] OP_WRITE  = 4'h1;
localparam logic [3:0] OP_READ   = 4'h2;
localparam logic [3:0] OP_STATUS = 4'h3;

// DUT
logic        core_clk = 1'b0;
logic        fab_clk = 1'b0;
logic        core_rst_n = 1'b0;
logic        fab_rst_n = 1'b0;
logic [23:0] smp_in_a = '0;
logic [23:0] smp_in_b = '0;
logic        smp_in_sos = 1'b0;
logic        smp_in_eos = 1'b0;
logic [4:0]  smp_in_ctx = '0;
wire  [23:0] smp_out_a;
wire  [23:0] smp_out_b;
wire         smp_out_sos;
wire         smp_out_eos;
wire  [4:0]  smp_out_ctx;
logic [31:0] pkt_in_data = '0;
logic        pkt_in_last = 1'b0;
logic        pkt_in_valid = 1'b0;
wire         pkt_in_ready;
wire  [31:0] pkt_out_data;
wire         pkt_out_last;
wire         pkt_out_valid;
logic        pkt_out_ready = 1'b0;
logic        scan_en = 1'b0;
logic [4:0]  scan_in = '0;
wire  [4:0]  scan_out;

xte_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .smp_in_a      (smp_in_a),
    .smp_in_b      (smp_in_b),
    .smp_in_sos    (smp_in_sos),
    .smp_in_eos    (smp_in_eos),
    .smp_in_ctx    (smp_in_ctx),
    .smp_out_a     (smp_out_a),
    .smp_out_b     (smp_out_b),
    .smp_out_sos   (smp_out_sos),
    .smp_out_eos   (smp_out_eos),
    .smp_out_ctx   (smp_out_ctx),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// VECTORS
// Each entry is one bit wider than its file format, and the top bit marks an
// entry that $readmemh did not fill. A missing or short file is caught that way,
// because Verilator only warns about it.
logic [32:0] info       [0:15];
logic [64:0] samples    [0:MAX_SAMPLES-1];
logic [64:0] requests   [0:MAX_REQUESTS-1];
logic [32:0] estimates  [0:MAX_ESTIMATES-1];
logic [33:0] responses  [0:MAX_RESPONSES-1];
logic [64:0] resets     [0:MAX_RESETS-1];
logic [49:0] alternates [0:MAX_ALTERNATES-1];

// RUN SETTINGS
string       test_name = "";
real         core_period = 0.8888;
real         fab_period = 2.5;
int          sample_count = 0;
int          request_total = 0;
int          record_count = 0;
int          response_total = 0;
int          reset_count = 0;
int          alternate_count = 0;
int          pattern = 0;
int          stall_start = 0;
int          stall_end = 0;
int          tile_lags = 0;
int unsigned random_state = 32'h1;
bit          measure_latency = 1'b0;
int          errors = 0;

// CORE SIDE STATE
int          core_edge = 0;
int          core_high_run = 0;
int          sample_now = -1;
bit          samples_running = 1'b0;
logic [54:0] input_history [0:HISTORY-1];
bit          core_reset_history [0:HISTORY-1];
int          latency_hits [0:LATENCY_SCAN-1];
int          latency_misses [0:LATENCY_SCAN-1];
realtime     end_time [0:MAX_ENDS-1];
int          end_count = 0;
int          last_marker = -1;          // last sample word with a marker
int          last_marker_edge = 0;
bit          core_logic_reset = 1'b1;   // the core's reset as its logic sees it
realtime     core_close_time = 0.0;
realtime     core_open_time = 0.0;
int          core_releases = 0;
int          first_words = 0;

// FAB SIDE STATE
int          fab_edge = 0;
logic [7:0]  fab_reset_history = '1;
int          request_index = 0;
int          packet_start = 0;
int          pause_left = 0;
logic [31:0] out_words [0:15];
int          out_position = 0;
int          out_length = 0;
bit          out_header_seen = 1'b0;
realtime     out_header_time = 0.0;
bit          probe_pending = 1'b1;
int          response_index = 0;
int          record_index = 0;
int          responses_uncompared = 0;
int          responses_due = 0;         // words of compared responses requested so far
int          worst_estimate_latency = -1;

// RESET AND CUT STATE
int          resets_done = 0;
bit          resets_finished = 1'b0;
int          cut_stage = 0;             // 0 idle, 1 offer, 2 wait for pkt_out, 3 aligned
bit          cut_outgoing = 1'b0;
bit          cut_read_offered = 1'b0;
bit          cut_read_taken = 1'b0;
bit          cut_reset_released = 1'b0;
int          cut_start = 0;
bit          receiver_stall_active = 1'b0;
int          receiver_stall_start = 0;
int          group_reset = 0;
bit          close_pending = 1'b0;
bit          close_released = 1'b0;
int          ready_low_run = 0;
int          ready_low_longest = 0;
int          closed_shortest = -1;
int          closed_checks = 0;
int          kind_count [0:2];
int          incoming_offsets [0:2];
int          outgoing_offsets [0:2];
bit          close_window = 1'b1;       // the port must stay shut for the core's reset
int          close_edges = CLOSE_OUT;
int          reopen_edges = 0;
bit          reopen_watch = 1'b0;
int          release_edge = 0;
int          releases = 0;
int          first_cycle_headers = 0;
int          first_cycle_waiting = 0;
longint      handshake_offsets [0:2];
int          handshake_resets [0:2];
int          pair_count [0:2];
int          cut_count [0:2];

// REPORTING
// Each mismatch is printed and counted, and a single $error ends a failing
// run, because the simulator stops at the first $error.
function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
endfunction

task automatic mismatch(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
        $display("%s ERROR %s", now_text(), text);
    else if (errors == REPORT_LIMIT + 1)
        $display("%s ERROR further errors are counted only", now_text());
endtask

task automatic end_run();
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
endtask

task automatic setup_failure(input string text);
    errors++;
    $display("%s ERROR %s", now_text(), text);
    end_run();
endtask

function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
endfunction

// LOADING
// An empty list may hold one dummy entry.
task automatic check_entries(input string name, input int count, input bit last_missing,
                             input bit next_present);
    if ((count > 0 && last_missing) || next_present)
        setup_failure($sformatf("%s is missing or does not hold %0d entries", name, count));
endtask

task automatic load_vectors();
    string folder;
    int entries;

    folder = {"tests/cases/", test_name, "/"};
    foreach (info[i])
        info[i] = {1'b1, 32'h0};
    foreach (samples[i])
        samples[i] = {1'b1, 64'h0};
    foreach (requests[i])
        requests[i] = {1'b1, 64'h0};
    foreach (estimates[i])
        estimates[i] = {1'b1, 32'h0};
    foreach (responses[i])
        responses[i] = {1'b1, 33'h0};
    foreach (resets[i])
        resets[i] = {1'b1, 64'h0};
    foreach (alternates[i])
        alternates[i] = {1'b1, 49'h0};

    $readmemh({folder, "info.hex"}, info);
    check_entries({folder, "info.hex"}, 16, info[15][32], 1'b0);
    sample_count = int'(info[0][31:0]);
    request_total = int'(info[1][31:0]) + 1;
    record_count = int'(info[2][31:0]);
    response_total = int'(info[3][31:0]);
    fab_period = real'(info[4][31:0]) / 1000.0;
    pattern = int'(info[5][31:0]);
    stall_start = int'(info[6][31:0]);
    stall_end = int'(info[7][31:0]);
    reset_count = int'(info[8][31:0]);
    tile_lags = int'(info[9][31:0]);
    alternate_count = int'(info[11][31:0]);
    if (sample_count < 1 || sample_count > MAX_SAMPLES - 1 || request_total > MAX_REQUESTS - 1
        || 3 * record_count > MAX_ESTIMATES - 1 || response_total > MAX_RESPONSES - 1
        || reset_count > MAX_RESETS - 1 || alternate_count > MAX_ALTERNATES - 1)
        setup_failure({folder, "info.hex: a count is out of the bench's range"});
    if (fab_period < 1.0 || fab_period > 100.0 || pattern > 2 || tile_lags < 3 || tile_lags > 5)
        setup_failure({folder, "info.hex: clock, pattern or TILE_LAGS out of range"});

    $readmemh({folder, "samples.hex"}, samples);
    check_entries({folder, "samples.hex"}, sample_count, samples[sample_count - 1][64],
                  !samples[sample_count][64]);
    for (int index = 0; index < sample_count; index++)
        if (samples[index][49:48] != 2'b00)
            last_marker = index;

    entries = request_total - 1;
    $readmemh({folder, "requests.hex"}, requests);
    check_entries({folder, "requests.hex"}, entries, requests[entries > 0 ? entries - 1 : 0][64],
                  !requests[entries > 0 ? entries : 1][64]);

    entries = 3 * record_count;
    $readmemh({folder, "estimates.hex"}, estimates);
    check_entries({folder, "estimates.hex"}, entries, estimates[entries > 0 ? entries - 1 : 0][32],
                  !estimates[entries > 0 ? entries : 1][32]);

    entries = response_total;
    $readmemh({folder, "responses.hex"}, responses);
    check_entries({folder, "responses.hex"}, entries, responses[entries > 0 ? entries - 1 : 0][33],
                  !responses[entries > 0 ? entries : 1][33]);
    if (entries > 0 && !responses[entries - 1][32])
        setup_failure({folder, "responses.hex: the last word has no last bit"});

    entries = reset_count;
    $readmemh({folder, "resets.hex"}, resets);
    check_entries({folder, "resets.hex"}, entries, resets[entries > 0 ? entries - 1 : 0][64],
                  !resets[entries > 0 ? entries : 1][64]);

    if (alternate_count > 0) begin
        $readmemh({folder, "alternates.hex"}, alternates);
        check_entries({folder, "alternates.hex"}, alternate_count,
                      alternates[alternate_count - 1][49], !alternates[alternate_count][49]);
    end
endtask

// Entry 0 is the bench's own probe, the file's requests follow.
function automatic logic [63:0] request_entry(input int index);
    if (index == 0)
        return {32'h1, PROBE_HEADER};
    return requests[index - 1][63:0];
endfunction

function automatic logic [31:0] param_value(input int lags);
    int contexts;
    contexts = 256 / (2 * lags);
    if (contexts > 32)
        contexts = 32;
    return {8'h0, 4'(64 / (4 * lags)), 8'(contexts), 8'(8 * lags), 4'(lags)};
endfunction

// SAMPLE PORT
task automatic drive_sample(input int index);
    logic [63:0] entry;
    entry = '0;
    if (index >= 0 && index < sample_count)
        entry = samples[index][63:0];
    smp_in_a <= entry[23:0];
    smp_in_b <= entry[47:24];
    smp_in_sos <= entry[48];
    smp_in_eos <= entry[49];
    smp_in_ctx <= entry[54:50];
endtask

// The core's logic sees its reset RESET_DEPTH cycles after the pin, and its
// input register takes zeros then. The data registers behind it are not
// reset, so the data of every word must come out exactly. The markers are
// cleared by a reset in any register on their way: the input and feeder
// registers and the output register at RESET_DEPTH, the tiles one later.
task automatic check_east_port(input logic [54:0] word_out);
    int source;
    logic [54:0] expected;
    bit taken_in_reset;
    bit path_clear;

    source = core_edge - LATENCY;
    if (source < 2 * RESET_DEPTH)
        return;
    taken_in_reset = !core_reset_history[(source - RESET_DEPTH) % HISTORY];
    expected = taken_in_reset ? '0 : input_history[source % HISTORY];
    path_clear = core_reset_history[(core_edge - RESET_DEPTH - 1) % HISTORY];
    for (int edge_index = source - RESET_DEPTH; edge_index <= source + RESET_DEPTH; edge_index++)
        path_clear &= core_reset_history[edge_index % HISTORY];
    if (!path_clear)
        expected[49:48] = 2'b00;

    if ({word_out[54:50], word_out[47:0]} !== {expected[54:50], expected[47:0]})
        mismatch($sformatf("east port %014h, expected %014h, the west word of %0d cycles before%s",
                           word_out, expected, LATENCY, taken_in_reset ? " taken in reset" : ""));
    if (word_out[49:48] !== expected[49:48])
        mismatch($sformatf("east port markers %02b, expected %02b", word_out[49:48],
                           expected[49:48]));

    // first word after a reset
    if (!taken_in_reset && !core_reset_history[(source - RESET_DEPTH - 1) % HISTORY])
        first_words++;
endtask

task automatic scan_sample_latency(input logic [54:0] word_out);
    for (int delay = 0; delay < LATENCY_SCAN; delay++) begin
        if (core_high_run >= delay + 7 && core_edge - delay >= 8) begin
            if (word_out !== input_history[(core_edge - delay) % HISTORY])
                latency_misses[delay]++;
            else if (word_out != '0)
                latency_hits[delay]++;
        end
    end
endtask

always @(posedge core_clk) begin
    logic [54:0] word_in;
    logic [54:0] word_out;
    bit logic_reset;

    word_in = {smp_in_ctx, smp_in_eos, smp_in_sos, smp_in_b, smp_in_a};
    word_out = {smp_out_ctx, smp_out_eos, smp_out_sos, smp_out_b, smp_out_a};
    input_history[core_edge % HISTORY] = word_in;
    core_reset_history[core_edge % HISTORY] = core_rst_n;
    if (core_rst_n)
        core_high_run++;
    else
        core_high_run = 0;
    if (core_high_run == 1)
        core_releases++;
    check_east_port(word_out);
    scan_sample_latency(word_out);

    // The logic's reset in this cycle, which sets close_req at this edge
    if (core_edge >= RESET_DEPTH) begin
        logic_reset = !core_reset_history[(core_edge - RESET_DEPTH) % HISTORY];
        if (logic_reset && !core_logic_reset) begin
            core_close_time = $realtime;
            if (!close_window)
                close_edges = 0;
            close_window = 1'b1;
        end
        if (!logic_reset && core_logic_reset) begin
            core_open_time = $realtime;
            reopen_edges = 0;
        end
        core_logic_reset = logic_reset;
    end
    core_edge++;

    if (samples_running) begin
        sample_now++;
        drive_sample(sample_now);
        if (sample_now < sample_count && samples[sample_now][49] && end_count < MAX_ENDS) begin
            end_time[end_count] = $realtime + core_period;
            end_count++;
        end
        if (sample_now == last_marker)
            last_marker_edge = core_edge;
    end
end

// PACKET OUTPUT
function automatic int packet_length(input logic [31:0] header);
    case (header[31:28])
        4'hA: return int'(header[27:24]) + 1;
        4'hB: return 5;
        4'hC: return 3;
        4'hE: return 1;
        default: return 0;
    endcase
endfunction

function automatic bit word_accepted(input logic [31:0] value, input logic [31:0] expected,
                                     input bit record, input int index);
    if (value == expected)
        return 1'b1;
    for (int entry = 0; entry < alternate_count; entry++)
        if (alternates[entry][48] == record && int'(alternates[entry][47:32]) == index
            && alternates[entry][31:0] == value)
            return 1'b1;
    return 1'b0;
endfunction

// A cut READ may execute or not, so its response is checked for form only.
// The generator never reuses a cut READ's header in a compared READ.
function automatic bit cut_response(input logic [31:0] header);
    logic [63:0] entry;
    bit start;
    if (header[31:28] != 4'hA)
        return 1'b0;
    start = 1'b1;
    for (int index = 1; index < request_total; index++) begin
        entry = request_entry(index);
        if (start && entry[33] && entry[31:28] == OP_READ && entry[27:0] == header[27:0])
            return 1'b1;
        start = entry[32];
    end
    return 1'b0;
endfunction

task automatic compare_record();
    int base;
    int sequence_number;
    int cycles;

    if (record_index >= record_count) begin
        mismatch($sformatf("unexpected estimate record %08x %08x %08x",
                           out_words[0], out_words[1], out_words[2]));
        return;
    end
    base = 3 * record_index;
    for (int word = 0; word < 3; word++)
        if (!word_accepted(out_words[word], estimates[base + word][31:0], 1'b1, base + word))
            mismatch($sformatf("estimate record %0d word %0d is %08x, expected %08x",
                               record_index, word, out_words[word], estimates[base + word][31:0]));
    record_index++;

    if (measure_latency) begin
        sequence_number = int'(out_words[0][15:0]);
        if (sequence_number >= end_count) begin
            mismatch($sformatf("record sequence number %0d has no end word", sequence_number));
        end else begin
            cycles = int'($ceil((out_header_time - end_time[sequence_number]) / core_period));
            if (cycles > worst_estimate_latency)
                worst_estimate_latency = cycles;
        end
    end
endtask

task automatic compare_response();
    int length;

    if (cut_response(out_words[0])) begin
        responses_uncompared++;
        return;
    end
    if (probe_pending) begin
        probe_pending = 1'b0;
        if (out_position != 3 || out_words[0] != 32'hA200_0000 || out_words[1] != ID_VALUE
            || out_words[2] != param_value(tile_lags))
            mismatch($sformatf("ID and PARAM read as %08x %08x %08x, expected A2000000 %08x %08x",
                               out_words[0], out_words[1], out_words[2], ID_VALUE,
                               param_value(tile_lags)));
        return;
    end
    if (response_index >= response_total) begin
        mismatch($sformatf("unexpected packet with header %08x, %0d words", out_words[0],
                           out_position));
        return;
    end
    length = 1;
    while (!responses[response_index + length - 1][32])
        length++;
    if (length != out_position)
        mismatch($sformatf("response %08x has %0d words, expected %08x with %0d", out_words[0],
                           out_position, responses[response_index][31:0], length));
    for (int word = 0; word < length && word < out_position; word++)
        if (!word_accepted(out_words[word], responses[response_index + word][31:0], 1'b0,
                           response_index + word))
            mismatch($sformatf("response word %0d (word %0d of header %08x) is %08x, expected %08x",
                               response_index + word, word, out_words[0], out_words[word],
                               responses[response_index + word][31:0]));
    response_index += length;
endtask

task automatic finish_packet();
    if (out_words[0][31:28] == 4'hC)
        compare_record();
    else
        compare_response();
endtask

// Packets are judged from the header's LEN, so a packet that runs into
// another one shows as a misplaced last.
task automatic collect_output();
    if (!fab_rst_n) begin
        out_position = 0;
        out_header_seen = 1'b0;
        return;
    end
    if (out_position > 0 && !pkt_out_valid)
        mismatch($sformatf("pkt_out_valid low inside a packet, after word %0d", out_position));
    if (pkt_out_valid && out_position == 0 && !out_header_seen) begin
        out_header_seen = 1'b1;
        out_header_time = $realtime;
    end
    if (!(pkt_out_valid && pkt_out_ready))
        return;

    if (out_position == 0) begin
        out_length = packet_length(pkt_out_data);
        if (out_length == 0)
            mismatch($sformatf("packet header %08x has an unknown type", pkt_out_data));
        else if ((pkt_out_data[31:28] == 4'hA && pkt_out_data[27:24] == 4'h0)
                 || (pkt_out_data[31:28] == 4'hB && pkt_out_data[27:24] != 4'h4)
                 || (pkt_out_data[31:28] == 4'hC && pkt_out_data[27:24] != 4'h2)
                 || (pkt_out_data[31:28] == 4'hE && pkt_out_data[27:24] != 4'h0))
            mismatch($sformatf("packet header %08x has a wrong LEN for its type", pkt_out_data));
    end
    out_words[out_position] = pkt_out_data;
    out_position++;
    if (pkt_out_last && out_position != out_length)
        mismatch($sformatf("last on word %0d of a packet with header %08x", out_position,
                           out_words[0]));
    if (!pkt_out_last && out_position == out_length)
        mismatch($sformatf("no last on word %0d of a packet with header %08x", out_position,
                           out_words[0]));
    if (!pkt_out_last && out_position == 16) begin
        mismatch($sformatf("packet with header %08x runs past 16 words", out_words[0]));
        out_position = 0;
        out_header_seen = 1'b0;
        return;
    end
    if (pkt_out_last) begin
        finish_packet();
        out_position = 0;
        out_header_seen = 1'b0;
    end
endtask

out_held: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
    pkt_out_valid && !pkt_out_ready |=> pkt_out_valid && $stable(pkt_out_data) && $stable(pkt_out_last))
    else mismatch("pkt_out word withdrawn or changed before it was taken");

// No transfer completes while the fabric's logic is in reset, which it sees
// RESET_DEPTH cycles after the pin.
task automatic check_port_closed();
    if (!fab_reset_history[RESET_DEPTH] && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0))
        mismatch($sformatf("pkt_in_ready %0b, pkt_out_valid %0b while the fabric is in reset",
                           pkt_in_ready, pkt_out_valid));
endtask

// While the core's logic is in reset, the fabric may finish the packets it
// has started but must start none. It learns of the reset through close_req,
// which passes two synchronizer edges, and acts at the third, so a header
// may still be taken at that edge and appear on pkt_out at the fourth. The
// limits allow one edge more. The port stays shut until REOPEN_MIN fab edges
// after the core's logic has left reset, because the cleared close_req
// crosses the same way.
task automatic check_core_closed();
    bit header_in;
    bit header_out;

    if (!close_window)
        return;
    if ($realtime > core_close_time)
        close_edges++;
    if (!core_logic_reset && $realtime > core_open_time)
        reopen_edges++;
    if (!core_logic_reset && reopen_edges > REOPEN_MIN) begin
        close_window = 1'b0;
        return;
    end
    if (fab_edge < RESET_DEPTH || !fab_reset_history[RESET_DEPTH])
        return;
    header_in = pkt_in_valid && pkt_in_ready && request_index == packet_start;
    header_out = pkt_out_valid && out_position == 0 && !out_header_seen;
    if (header_in && close_edges >= CLOSE_IN)
        mismatch($sformatf("header %08x taken %0d fab cycles into a core reset",
                           request_entry(request_index)[31:0], close_edges));
    if (header_out && close_edges >= CLOSE_OUT)
        mismatch($sformatf("packet %08x started on pkt_out %0d fab cycles into a core reset",
                           pkt_out_data, close_edges));
endtask

// After every release the first cycle with pkt_in_ready at 1 between packets
// must take a header, if the bench has one to offer.
task automatic watch_first_cycle();
    logic [63:0] entry;

    if (!reopen_watch || !fab_reset_history[RESET_DEPTH] || pkt_in_ready !== 1'b1
        || request_index != packet_start)
        return;
    reopen_watch = 1'b0;
    if (pkt_in_valid) begin
        first_cycle_headers++;
        first_cycle_waiting++;
    end else if (request_index < request_total) begin
        entry = request_entry(request_index);
        if (entry[34] && after_reset_served(entry)) begin
            first_cycle_waiting++;
            mismatch($sformatf("header %08x not offered in the first cycle of pkt_in_ready", entry[31:0]));
        end
    end
endtask

// A core reset closes the port through the handshake, so pkt_in_ready must
// stay 0 for CLOSED_MIN fab cycles before a header is taken after the release.
task automatic watch_port_closing();
    if (!close_pending)
        return;
    if (!pkt_in_ready) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
            ready_low_longest = ready_low_run;
    end else begin
        ready_low_run = 0;
    end
endtask

task automatic check_port_closed_before(input logic [31:0] header);
    if (!close_pending || !close_released)
        return;
    close_pending = 1'b0;
    closed_checks++;
    if (closed_shortest < 0 || ready_low_longest < closed_shortest)
        closed_shortest = ready_low_longest;
    if (ready_low_longest < CLOSED_MIN)
        mismatch($sformatf("header %08x taken after a core reset with pkt_in_ready 0 for at most %0d fab cycles",
                           header, ready_low_longest));
endtask

// CUT ALIGNMENT
task automatic update_cut_stage();
    if (cut_stage == 1 && cut_outgoing && cut_read_taken)
        cut_stage = 2;
    if (cut_stage == 1 && !cut_outgoing) begin
        cut_stage = 3;
        cut_start = fab_edge;
    end
    if (cut_stage == 2 && out_header_seen && out_position == 0) begin
        cut_stage = 3;
        cut_start = fab_edge;
        receiver_stall_active = 1'b1;
        receiver_stall_start = fab_edge;
    end
endtask

// A cut response is taken in cycle 1 and then stalled for CUT_STALL cycles.
task automatic drive_out_ready();
    bit value;
    int cycle;

    case (pattern)
        1: value = next_random() % 2 == 1;
        2: value = !(sample_now >= stall_start && sample_now < stall_end);
        default: value = 1'b1;
    endcase
    if (((cut_stage == 1 && cut_read_offered) || cut_stage == 2) && out_position == 0)
        value = 1'b0;
    if (receiver_stall_active) begin
        cycle = fab_edge - receiver_stall_start + 1;
        if (cycle == 1)
            value = 1'b1;
        else if (cycle <= CUT_STALL + 1)
            value = 1'b0;
        else
            receiver_stall_active = 1'b0;
    end
    pkt_out_ready <= value;
endtask

// PACKET INPUT
function automatic int response_words(input logic [31:0] header, input int data_words);
    case (header[31:28])
        OP_READ: return header[27:24] != 4'h0 && data_words == 0 ? int'(header[27:24]) + 1 : 1;
        OP_STATUS: return data_words == 0 ? 5 : 1;
        OP_WRITE: return header[27:24] != 4'h0 && data_words == int'(header[27:24]) ? 0 : 1;
        default: return 1;
    endcase
endfunction

// A packet marked "after reset" belongs to the reset whose cut group it
// follows, or to the reset named by its cycle field when that is set.
function automatic bit after_reset_served(input logic [63:0] entry);
    int owner;
    owner = group_reset;
    if (entry[63:40] != '0) begin
        owner = -1;
        for (int index = 0; index < reset_count; index++)
            if (int'(resets[index][23:0]) <= int'(entry[63:40]))
                owner = index;
    end
    return owner >= 0 && resets_done > owner;
endfunction

function automatic bit header_allowed(input logic [63:0] entry);
    if (entry[33])
        return (cut_stage == 1 && !cut_read_offered) || cut_stage == 3;
    if (entry[34])
        return after_reset_served(entry);
    return sample_now >= int'(entry[63:40]);
endfunction

task automatic drive_request();
    logic [63:0] entry;
    bit taken;

    taken = pkt_in_valid && pkt_in_ready;
    if (taken) begin
        entry = request_entry(request_index);
        if (request_index == packet_start) begin
            check_port_closed_before(entry[31:0]);
            if (entry[33] && (entry[31:28] == OP_READ || entry[31:28] == OP_STATUS))
                cut_read_taken = 1'b1;
        end
        if (entry[33] && cut_stage == 3 && request_index == packet_start + 1 && !entry[32])
            pause_left = CUT_STALL;
        if (entry[32] && request_index > 0 && !entry[33])
            responses_due += response_words(request_entry(packet_start)[31:0],
                                            request_index - packet_start);
        request_index++;
        if (entry[32])
            packet_start = request_index;
        else if (request_index < request_total && request_entry(request_index)[63:40] != '0)
            pause_left = int'(request_entry(request_index)[63:40]);   // peer pause before this word
    end

    // A fab reset also resets the peer, which drops its packet.
    if (!fab_rst_n) begin
        if (request_index != packet_start) begin
            while (request_index < request_total && !request_entry(request_index)[32])
                request_index++;
            request_index++;
            packet_start = request_index;
        end
        pause_left = 0;
        pkt_in_valid <= 1'b0;
        return;
    end

    if (pkt_in_valid && !taken)
        return;
    if (request_index >= request_total || pause_left > 0) begin
        if (pause_left > 0)
            pause_left--;
        pkt_in_valid <= 1'b0;
        return;
    end

    entry = request_entry(request_index);
    if (request_index == packet_start) begin
        if (!entry[33] && cut_stage == 3 && cut_reset_released)
            cut_stage = 0;
        if (!header_allowed(entry)) begin
            pkt_in_valid <= 1'b0;
            return;
        end
        if (entry[33] && (entry[31:28] == OP_READ || entry[31:28] == OP_STATUS))
            cut_read_offered = 1'b1;
    end else if (pattern == 1 && next_random() % 4 == 0) begin
        pkt_in_valid <= 1'b0;
        return;
    end
    pkt_in_data <= entry[31:0];
    pkt_in_last <= entry[32];
    pkt_in_valid <= 1'b1;
endtask

always @(posedge fab_clk) begin
    fab_reset_history = {fab_reset_history[6:0], fab_rst_n};
    check_port_closed();
    check_core_closed();
    watch_first_cycle();
    watch_port_closing();
    collect_output();
    update_cut_stage();
    drive_out_ready();
    drive_request();
    fab_edge++;
end

// RESETS
function automatic string transfer_state();
    string text;
    if (request_index == packet_start)
        text = "pkt_in between packets";
    else if (pause_left > 0)
        text = $sformatf("pkt_in paused after word %0d", request_index - packet_start);
    else
        text = $sformatf("pkt_in after word %0d", request_index - packet_start);
    if (out_position > 0 && !pkt_out_ready)
        text = {text, $sformatf(", pkt_out stalled after word %0d of %0d", out_position, out_length)};
    else if (out_position > 0)
        text = {text, $sformatf(", pkt_out after word %0d of %0d", out_position, out_length)};
    else if (out_header_seen)
        text = {text, ", pkt_out header waiting"};
    else
        text = {text, ", pkt_out idle"};
    return text;
endfunction

// The cut group of a reset is the run of may-be-cut packets that the
// generator placed next to the reset's sample cycle.
task automatic look_ahead_cut(input int cycle, output bit has_cut, output bit has_read,
                              output int earliest, output int first_index);
    int index;
    logic [63:0] entry;

    has_cut = 1'b0;
    has_read = 1'b0;
    earliest = 0;
    first_index = packet_start;
    index = packet_start;
    while (index < request_total && !request_entry(index)[33]) begin
        entry = request_entry(index);
        if (entry[34] || int'(entry[63:40]) > cycle + CUT_REACH)
            return;
        while (index < request_total && !request_entry(index)[32])
            index++;
        index++;
    end
    if (index >= request_total || int'(request_entry(index)[63:40]) > cycle + CUT_REACH)
        return;
    earliest = int'(request_entry(index)[63:40]);
    first_index = index;
    while (index < request_total && request_entry(index)[33]) begin
        entry = request_entry(index);
        if (entry[31:28] == OP_READ || entry[31:28] == OP_STATUS)
            has_read = 1'b1;
        has_cut = 1'b1;
        while (index < request_total && !request_entry(index)[32])
            index++;
        index++;
    end
endtask

// Compared traffic ahead of a reset must have left the port before the reset
// is applied. Otherwise a response waiting behind a stalled packet is lost or
// not, depending on the cycle in which close_req reaches the fabric.
task automatic wait_for_responses(input int index, input int first_index);
    int waited;

    waited = 0;
    while ((request_index < first_index || response_index < responses_due) && waited < CUT_TIMEOUT) begin
        @(negedge fab_clk);
        waited++;
    end
    if (waited >= CUT_TIMEOUT)
        mismatch($sformatf("reset %0d: %0d of %0d compared response words received after %0d fab cycles",
                           index, response_index, responses_due, waited));
endtask

// Every reset pin changes at an odd picosecond and every clock edge falls on
// an even one, so a reset never meets an edge and the bench knows the cycle
// in which each domain samples it.
task automatic odd_delay(input int limit_ps);
    #(real'(2 * (next_random() % (limit_ps / 2)) + 1) / 1000.0);
endtask

// Cut groups are aligned to the transfer they cut, alternately an incoming
// packet (from its header offer) and an outgoing one (from its header), and
// the reset is asserted a swept number of fab cycles later. Incoming offsets
// reach further, up to the cycle in which the cut READ's response shows.
task automatic apply_resets();
    logic [63:0] entry;
    int kind;
    int offset;
    int waited;
    int earliest;
    int first_index;
    int since_release;
    bit has_cut;
    bit has_read;
    bit outgoing;
    string names [0:2];

    names[0] = "core_rst_n";
    names[1] = "fab_rst_n";
    names[2] = "core_rst_n and fab_rst_n";
    for (int index = 0; index < reset_count; index++) begin
        entry = resets[index][63:0];
        kind = entry[33] ? (entry[32] ? 2 : 1) : 0;
        if ((entry[32] && entry[47:40] < 8'(CORE_RESET_MIN))
            || (entry[33] && entry[55:48] < 8'(FAB_RESET_MIN)))
            mismatch($sformatf("reset %0d is shorter than the specified minimum", index));

        while (sample_now < int'(entry[23:0]))
            @(negedge core_clk);
        look_ahead_cut(int'(entry[23:0]), has_cut, has_read, earliest, first_index);
        while (sample_now < earliest)
            @(negedge core_clk);
        wait_for_responses(index, first_index);
        group_reset = index;

        // a reset that follows the release of the one before by a swept number of fab cycles
        if (entry[34]) begin
            while (fab_edge < release_edge + pair_count[kind] % PAIR_SPAN)
                @(negedge fab_clk);
            pair_count[kind]++;
        end

        offset = -1;
        waited = 0;
        if (has_cut) begin
            if (has_read && cut_count[kind] < 2 * CUT_SPAN) begin
                outgoing = cut_count[kind] % 2 == 1;
                offset = cut_count[kind] / 2;
            end else begin
                outgoing = 1'b0;
                offset = (cut_count[kind] - (has_read ? CUT_SPAN : 0)) % CUT_SPAN_IN;
            end
            cut_count[kind]++;
            cut_outgoing = outgoing;
            cut_read_offered = 1'b0;
            cut_read_taken = 1'b0;
            cut_reset_released = 1'b0;
            cut_stage = 1;
            waited = 0;
            while (cut_stage != 3 && waited < CUT_TIMEOUT) begin
                @(negedge fab_clk);
                waited++;
            end
            if (cut_stage != 3) begin
                $display("%s reset %0d: no cut transfer seen, applied unaligned", now_text(), index);
                cut_stage = 3;
                cut_start = fab_edge;
            end
            while (fab_edge <= cut_start + offset)
                @(negedge fab_clk);
            if (outgoing)
                outgoing_offsets[kind] |= 1 << offset;
            else
                incoming_offsets[kind] |= 1 << offset;
        end
        odd_delay(has_cut || entry[34] ? 1200 : 440);
        kind_count[kind]++;

        // a reset inside the handshake of the one before
        since_release = fab_edge - release_edge;
        if (index > 0 && reopen_watch && since_release < PAIR_REACH) begin
            handshake_offsets[kind] |= longint'(1) << since_release;
            handshake_resets[kind]++;
        end

        $display("%s reset %0d: %s at sample cycle %0d, %s cut cycle %0d (transfer seen after %0d), %s, %0d fab cycles after the last release%s",
                 now_text(), index, names[kind], sample_now,
                 !has_cut ? "no" : outgoing ? "outgoing" : "incoming", offset, waited, transfer_state(),
                 since_release, reopen_watch ? " (port not yet open)" : "");
        if (entry[32]) begin
            core_rst_n = 1'b0;
            close_pending = 1'b1;
            close_released = 1'b0;
            ready_low_run = 0;
            ready_low_longest = 0;
        end
        if (entry[33])
            fab_rst_n = 1'b0;
        fork
            if (entry[32]) begin
                repeat (int'(entry[47:40]))
                    @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            if (entry[33]) begin
                repeat (int'(entry[55:48]))
                    @(posedge fab_clk);
                @(negedge fab_clk);
                fab_rst_n = 1'b1;
            end
        join
        note_release();
        resets_done++;
        cut_reset_released = 1'b1;
        close_released = 1'b1;
    end
    resets_finished = 1'b1;
endtask

task automatic note_release();
    releases++;
    release_edge = fab_edge;
    reopen_watch = 1'b1;
endtask

// RUN
function automatic bit run_complete();
    return request_index >= request_total && resets_finished && !probe_pending
        && record_index >= record_count && response_index >= response_total;
endfunction

task automatic final_checks();
    int latency;

    if (request_index < request_total)
        mismatch($sformatf("%0d of %0d request words taken", request_index, request_total));
    if (probe_pending)
        mismatch("no response to the ID and PARAM read");
    if (record_index < record_count)
        mismatch($sformatf("%0d of %0d estimate records received", record_index, record_count));
    if (response_index < response_total)
        mismatch($sformatf("%0d of %0d response words received", response_index, response_total));

    latency = -1;
    for (int delay = LATENCY_SCAN - 1; delay >= 0; delay--)
        if (latency_misses[delay] == 0 && latency_hits[delay] > 0)
            latency = delay;
    if (latency != LATENCY)
        mismatch($sformatf("sample latency measured as %0d cycles", latency));

    if (reset_count > 0)
        for (int kind = 0; kind < 3; kind++)
            if (kind_count[kind] > 0)
                $display("%0d resets of kind %0d, cut cycles hit: incoming %04x, outgoing %04x",
                         kind_count[kind], kind, incoming_offsets[kind], outgoing_offsets[kind]);
    for (int kind = 0; kind < 3; kind++)
        if (handshake_resets[kind] > 0)
            $display("%0d resets of kind %0d inside the handshake of the one before, fab cycles after its release hit: %010x",
                     handshake_resets[kind], kind, handshake_offsets[kind]);
    if (closed_checks > 0)
        $display("port closing checked after %0d core resets, pkt_in_ready 0 for at least %0d fab cycles",
                 closed_checks, closed_shortest);
    if (first_words != core_releases)
        mismatch($sformatf("%0d first sample words after %0d core reset releases", first_words,
                           core_releases));
    $display("first sample word after each of %0d core resets checked; of %0d releases, %0d had a header waiting and %0d took it in the first pkt_in_ready cycle",
             core_releases, releases, first_cycle_waiting, first_cycle_headers);
    if (responses_uncompared > 0)
        $display("%0d responses to cut requests checked by form only", responses_uncompared);
    $display("run %s: %0d samples, %0d request words, %0d records, %0d response words",
             test_name, sample_count, request_total - 1, record_index, response_index);

    if (measure_latency) begin
        if (record_index != end_count)
            mismatch($sformatf("%0d estimate records for %0d sector ends", record_index, end_count));
        if (worst_estimate_latency < 0)
            mismatch("no estimate latency measured");
        else if (worst_estimate_latency > ESTIMATE_LIMIT)
            mismatch($sformatf("estimate latency %0d cycles exceeds %0d", worst_estimate_latency,
                               ESTIMATE_LIMIT));
        $display("FIGURE estimate_latency_cycles %0d", worst_estimate_latency);
        $display("FIGURE sample_latency_cycles %0d", latency);
    end
endtask

initial begin
    int seed;
    int drain_start;
    int quiet_start;
    real watchdog_ns;

    foreach (latency_hits[i]) begin
        latency_hits[i] = 0;
        latency_misses[i] = 0;
    end
    foreach (input_history[i]) begin
        input_history[i] = '0;
        core_reset_history[i] = 1'b0;
    end
    foreach (kind_count[i]) begin
        kind_count[i] = 0;
        incoming_offsets[i] = 0;
        outgoing_offsets[i] = 0;
        handshake_offsets[i] = 0;
        handshake_resets[i] = 0;
        pair_count[i] = 0;
        cut_count[i] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
        setup_failure("no +test= given");
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 0.1 || core_period > 100.0)
        setup_failure("+period_ns out of range");
    load_vectors();
    seed = int'(info[10][31:0]);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
        random_state = 32'h1;
    measure_latency = test_name == "workload" || test_name == "commits";
    $display("run %s: core_clk %0.4f ns, fab_clk %0.3f ns, pattern %0d, TILE_LAGS %0d, seed %0d",
             test_name, core_period, fab_period, pattern, tile_lags, seed);

    // CLOCKS AND WATCHDOG
    fork
        forever
            #(core_period / 2.0) core_clk = ~core_clk;
        begin
            #(0.37);
            forever
                #(fab_period / 2.0) fab_clk = ~fab_clk;
        end
    join_none
    watchdog_ns = (real'(sample_count + DRAIN_CYCLES + 1000) + 400.0 * real'(reset_count))
                  * core_period + 400.0 * fab_period;
    fork
        begin
            #(watchdog_ns);
            mismatch($sformatf("watchdog expired; requests %0d of %0d, records %0d of %0d, responses %0d of %0d",
                               request_index, request_total, record_index, record_count,
                               response_index, response_total));
            end_run();
        end
    join_none

    // POWER-ON RESET
    // Both resets last their minimum length from whatever state the registers
    // start in.
    fork
        begin
            repeat (CORE_RESET_MIN)
                @(posedge core_clk);
            @(negedge core_clk);
            core_rst_n = 1'b1;
        end
        begin
            repeat (FAB_RESET_MIN)
                @(posedge fab_clk);
            @(negedge fab_clk);
            fab_rst_n = 1'b1;
        end
    join
    note_release();
    repeat (19)
        @(posedge core_clk);
    @(negedge core_clk);
    samples_running = 1'b1;

    // TRAFFIC
    fork
        apply_resets();
    join_none
    // The sample words after the last marker only pass through, so the run
    // does not wait for all of them once every expected packet is in.
    while (sample_now < sample_count && !(sample_now > last_marker && run_complete()))
        @(negedge core_clk);
    drain_start = core_edge;
    while (!run_complete() && core_edge - drain_start < DRAIN_CYCLES)
        @(negedge core_clk);

    // Quiet time for a packet that should not come. A record needs an end
    // marker and leaves within QUIET_CYCLES of it, a response follows its
    // request within QUIET_FAB fab cycles.
    quiet_start = fab_edge;
    while (core_edge < last_marker_edge + QUIET_CYCLES || fab_edge < quiet_start + QUIET_FAB)
        @(negedge fab_clk);

    final_checks();
    end_run();
end

endmodule
