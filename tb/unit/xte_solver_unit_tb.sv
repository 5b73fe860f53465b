module xte_solver_unit_tb;

parameter TILE_LAGS = 5;
parameter SOLVES = 300;
parameter SOLVE_BUDGET = 600;

localparam LAGS = 8 * TILE_LAGS;
localparam BANK_WORDS = 2 * TILE_LAGS;
localparam TRACK_WORDS = 4 * TILE_LAGS;
localparam CONTEXTS = (256 / BANK_WORDS < 32) ? 256 / BANK_WORDS : 32;

// DUT
logic         core_clk;
logic         rst_n;
logic         scan_en = 1'b0;
logic         solve_valid = 1'b0;
logic [4:0]   solve_ctx = '0;
logic [15:0]  solve_seq = '0;
logic         solve_overlong = 1'b0;
logic         solve_first = 1'b0;
logic         solve_ready;
logic         solver_bank_pending;
logic [11:0]  cfg_trim_a = '0;
logic [11:0]  cfg_trim_b = '0;
logic         commit_request = 1'b0;
logic         template_written = 1'b0;
logic         sol_bank_claim;
logic         sol_bank_own;
logic         sol_bank_req;
logic [1:0]   sol_bank_select;
logic [7:0]   sol_bank_addr;
logic         sol_bank_rvalid;
logic [127:0] bank_rdata;
logic         sol_tpl_claim;
logic         sol_tpl_own;
logic         sol_tpl_req;
logic [7:0]   sol_tpl_addr;
logic         sol_tpl_rvalid;
logic [31:0]  tpl_rdata;
logic         record_valid;
logic [31:0]  record_word0;
logic [31:0]  record_word1;
logic [31:0]  record_word2;
logic         record_taken = 1'b0;
logic         templates_uncommitted;
logic         commit_busy;
logic         solve_busy;

logic         avg_bank_own;
logic         pkt_bank_own;
logic         pkt_tpl_own;
logic         avg_bank_rvalid;
logic         pkt_bank_rvalid;
logic         pkt_tpl_rvalid;
logic         pkt_tpl_claim = 1'b0;
logic         pkt_tpl_req = 1'b0;
logic         pkt_tpl_we = 1'b0;
logic [7:0]   pkt_tpl_addr = '0;
logic [31:0]  pkt_tpl_wdata = '0;
logic         pkt_bank_claim = 1'b0;
logic         pkt_bank_req = 1'b0;
logic [1:0]   pkt_bank_select = '0;
logic [7:0]   pkt_bank_addr = '0;
logic [127:0] pkt_bank_wdata = '0;

xte_solver #(
    .TILE_LAGS (TILE_LAGS)
) dut (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .solve_valid           (solve_valid),
    .solve_ctx             (solve_ctx),
    .solve_seq             (solve_seq),
    .solve_overlong        (solve_overlong),
    .solve_first           (solve_first),
    .solve_ready           (solve_ready),
    .solver_bank_pending   (solver_bank_pending),
    .cfg_trim_a            (cfg_trim_a),
    .cfg_trim_b            (cfg_trim_b),
    .commit_request        (commit_request),
    .template_written      (template_written),
    .sol_bank_claim        (sol_bank_claim),
    .sol_bank_own          (sol_bank_own),
    .sol_bank_req          (sol_bank_req),
    .sol_bank_select       (sol_bank_select),
    .sol_bank_addr         (sol_bank_addr),
    .sol_bank_rvalid       (sol_bank_rvalid),
    .bank_rdata            (bank_rdata),
    .sol_tpl_claim         (sol_tpl_claim),
    .sol_tpl_own           (sol_tpl_own),
    .sol_tpl_req           (sol_tpl_req),
    .sol_tpl_addr          (sol_tpl_addr),
    .sol_tpl_rvalid        (sol_tpl_rvalid),
    .tpl_rdata             (tpl_rdata),
    .record_valid          (record_valid),
    .record_word0          (record_word0),
    .record_word1          (record_word1),
    .record_word2          (record_word2),
    .record_taken          (record_taken),
    .templates_uncommitted (templates_uncommitted),
    .commit_busy           (commit_busy),
    .solve_busy            (solve_busy)
);

xte_banks banks (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .avg_bank_claim  (1'b0),
    .sol_bank_claim  (sol_bank_claim),
    .pkt_bank_claim  (pkt_bank_claim),
    .avg_bank_own    (avg_bank_own),
    .sol_bank_own    (sol_bank_own),
    .pkt_bank_own    (pkt_bank_own),
    .sol_tpl_claim   (sol_tpl_claim),
    .pkt_tpl_claim   (pkt_tpl_claim),
    .sol_tpl_own     (sol_tpl_own),
    .pkt_tpl_own     (pkt_tpl_own),
    .avg_bank_req    (1'b0),
    .avg_bank_we     (1'b0),
    .avg_bank_select (2'b0),
    .avg_bank_addr   (8'b0),
    .avg_bank_wdata  (128'b0),
    .avg_bank_rvalid (avg_bank_rvalid),
    .sol_bank_req    (sol_bank_req),
    .sol_bank_select (sol_bank_select),
    .sol_bank_addr   (sol_bank_addr),
    .sol_bank_rvalid (sol_bank_rvalid),
    .pkt_bank_req    (pkt_bank_req),
    .pkt_bank_we     (pkt_bank_req),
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

initial begin
    core_clk = 1'b0;
    forever
        #5 core_clk = ~core_clk;
end

int cycle = 0;
int errors = 0;
int checks = 0;

always @(posedge core_clk)
    cycle <= cycle + 1;

task automatic report_error(input string what);
    errors++;
    if (errors <= 20)
        $display("MISMATCH cycle %0d: %s", cycle, what);
endtask

// BACKDOOR ACCESS
function automatic logic [31:0] template_word(input int address);
    return banks.u_template_sram.u_macro.memory[address];
endfunction

function automatic logic [127:0] bank_word(input int bank, input int address);
    case (bank)
        0: return banks.running[0].u_sram.u_macro.memory[address];
        1: return banks.running[1].u_sram.u_macro.memory[address];
        2: return banks.running[2].u_sram.u_macro.memory[address];
        default: return banks.running[3].u_sram.u_macro.memory[address];
    endcase
endfunction

task automatic set_bank_word(input int bank, input int address, input logic [127:0] value);
    case (bank)
        0: banks.running[0].u_sram.u_macro.memory[address] = value;
        1: banks.running[1].u_sram.u_macro.memory[address] = value;
        2: banks.running[2].u_sram.u_macro.memory[address] = value;
        default: banks.running[3].u_sram.u_macro.memory[address] = value;
    endcase
endtask

// REFERENCE ARITHMETIC
// Template T[j][p][L] sits in word j x 4 TL + p x 2 TL + 2i + h, byte l,
// with L = TL (4h + l) + i, and the bank word of the same offset holds the
// same lags, so sums run over word offset and lane.
longint ref_held [3][3];
longint ref_held_slots [6];
int     ref_adjugate_shift;

function automatic int template_value(input int j, input int offset, input int lane);
    logic [31:0] word;
    word = template_word(j * TRACK_WORDS + offset);
    return int'($signed(word[8 * lane +: 8]));
endfunction

function automatic int smallest_shift(input longint values [], input int count);
    int shift;
    logic fit;
    shift = 0;
    forever begin
        fit = 1'b1;
        for (int k = 0; k < count; k++) begin
            longint shifted;
            shifted = values[k] >>> shift;
            if (shifted > 64'sd8388607 || shifted < -64'sd8388608)
                fit = 1'b0;
        end
        if (fit)
            return shift;
        shift++;
    end
endfunction

task automatic reference_commit();
    longint g [3][3];
    longint adjugate [6];
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) begin
            g[i][j] = 0;
            for (int offset = 0; offset < TRACK_WORDS; offset++)
                for (int lane = 0; lane < 4; lane++)
                    g[i][j] += longint'(template_value(i, offset, lane)) * longint'(template_value(j, offset, lane));
        end
    adjugate[0] = g[1][1] * g[2][2] - g[1][2] * g[1][2];
    adjugate[1] = g[0][2] * g[1][2] - g[0][1] * g[2][2];
    adjugate[2] = g[0][1] * g[1][2] - g[0][2] * g[1][1];
    adjugate[3] = g[0][0] * g[2][2] - g[0][2] * g[0][2];
    adjugate[4] = g[0][1] * g[0][2] - g[0][0] * g[1][2];
    adjugate[5] = g[0][0] * g[1][1] - g[0][1] * g[0][1];
    ref_adjugate_shift = smallest_shift(adjugate, 6);
    for (int k = 0; k < 6; k++)
        ref_held_slots[k] = adjugate[k] >>> ref_adjugate_shift;
    ref_held[0][0] = ref_held_slots[0];
    ref_held[0][1] = ref_held_slots[1];
    ref_held[0][2] = ref_held_slots[2];
    ref_held[1][0] = ref_held_slots[1];
    ref_held[1][1] = ref_held_slots[3];
    ref_held[1][2] = ref_held_slots[4];
    ref_held[2][0] = ref_held_slots[2];
    ref_held[2][1] = ref_held_slots[4];
    ref_held[2][2] = ref_held_slots[5];
endtask

function automatic int profile_entry(input int index);
    logic [31:0] word;
    word = template_word(192 + index);
    return int'($signed(word[11:0]));
endfunction

function automatic logic [23:0] held_slot(input int slot);
    case (slot)
        0: return dut.adjugate[0].value;
        1: return dut.adjugate[1].value;
        2: return dut.adjugate[2].value;
        3: return dut.adjugate[3].value;
        4: return dut.adjugate[4].value;
        default: return dut.adjugate[5].value;
    endcase
endfunction

// One reader's estimate and its zero_den, ratio_sat and est_sat flags.
int ref_cover_negative = 0;
int ref_max_rhs_shift = 0;

task automatic reference_reader(input int ctx, input int reader, input int trim,
                                output int estimate, output logic [2:0] flags);
    longint b [3];
    longint bt [3];
    longint u [3];
    longint num;
    longint den;
    int     shift;
    int     q;
    int     x;
    int     index;
    int     fraction;
    int     low;
    int     high;
    int     offset_value;
    int     sum;
    logic   zero_den;
    logic   ratio_sat;
    logic   est_sat;
    for (int j = 0; j < 3; j++) begin
        b[j] = 0;
        for (int p = 0; p < 2; p++)
            for (int offset = 0; offset < BANK_WORDS; offset++) begin
                logic [127:0] word;
                word = bank_word(p == 0 ? reader : 2 + reader, ctx * BANK_WORDS + offset);
                for (int lane = 0; lane < 4; lane++) begin
                    int r;
                    r = int'(word[32 * lane +: 32]);
                    b[j] += longint'(template_value(j, p * BANK_WORDS + offset, lane)) * (longint'(r) >>> 8);
                end
            end
    end
    shift = smallest_shift(b, 3);
    if (shift > ref_max_rhs_shift)
        ref_max_rhs_shift = shift;
    for (int j = 0; j < 3; j++)
        bt[j] = b[j] >>> shift;
    for (int j = 0; j < 3; j++)
        u[j] = ref_held[j][0] * bt[0] + ref_held[j][1] * bt[1] + ref_held[j][2] * bt[2];
    num = u[1] - u[2];
    den = u[0] + u[1] + u[2];
    zero_den = 1'b0;
    ratio_sat = 1'b0;
    if (den == 0) begin
        q = 0;
        zero_den = 1'b1;
    end
    else if ((num < 0 ? -num : num) >= (den < 0 ? -den : den)) begin
        q = ((num > 0) == (den > 0)) ? 2047 : -2048;
        ratio_sat = 1'b1;
    end
    else begin
        q = int'((num < 0 ? -num : num) * 2048 / (den < 0 ? -den : den));
        if ((num > 0) != (den > 0)) begin
            q = -q;
            ref_cover_negative++;
        end
    end
    x = q + 2048;
    index = x >> 6;
    fraction = x & 63;
    low = profile_entry(index);
    high = profile_entry(index < 63 ? index + 1 : 63);
    offset_value = low + (((high - low) * fraction) >>> 6);
    sum = offset_value + trim;
    est_sat = 1'b0;
    if (sum > 2047) begin
        sum = 2047;
        est_sat = 1'b1;
    end
    else if (sum < -2048) begin
        sum = -2048;
        est_sat = 1'b1;
    end
    estimate = sum;
    flags = {est_sat, ratio_sat, zero_den};
endtask

// STIMULUS HELPERS
task automatic write_templates(input int first_word, input int count, input int style);
    pkt_tpl_claim = 1'b1;
    do begin
        @(posedge core_clk);
        #1;
    end while (!pkt_tpl_own);
    for (int k = 0; k < count; k++) begin
        logic [31:0] value;
        int address;
        address = first_word + k;
        if (address >= 192)
            value = {20'($urandom), 12'($urandom)};
        else begin
            case (style)
                0: value = $urandom;
                1: value = 32'h80808080;
                2: value = {4{8'($urandom_range(6)) - 8'd3}};
                default: value = $urandom & 32'h1f1f1f1f;
            endcase
        end
        pkt_tpl_req = 1'b1;
        pkt_tpl_we = 1'b1;
        pkt_tpl_addr = 8'(address);
        pkt_tpl_wdata = value;
        template_written = 1'b1;
        @(posedge core_clk);
        #1;
    end
    pkt_tpl_req = 1'b0;
    pkt_tpl_we = 1'b0;
    template_written = 1'b0;
    pkt_tpl_claim = 1'b0;
    @(posedge core_clk);
    #1;
endtask

// Statistics of one context, in one of several shapes.
task automatic set_statistics(input int ctx, input int style);
    for (int t = 0; t < 4; t++)
        for (int w = 0; w < BANK_WORDS; w++) begin
            logic [127:0] value;
            for (int lane = 0; lane < 4; lane++)
                case (style)
                    0: value[32 * lane +: 32] = $urandom;
                    1: value[32 * lane +: 32] = 32'd0;
                    2: value[32 * lane +: 32] = 32'($urandom_range(1023)) - 32'd512;
                    3: value[32 * lane +: 32] = ($urandom_range(1) == 0) ? 32'h80000000 : 32'h7fffffff;
                    default: value[32 * lane +: 32] = 32'($urandom_range(200000)) - 32'd100000;
                endcase
            set_bank_word(t, ctx * BANK_WORDS + w, value);
        end
endtask

// MONITORS
// The solve's data is taken when the solver starts reading, since it owns
// both banks from then until its last read.
logic [31:0] expected_word0;
logic [31:0] expected_word1;
logic [31:0] expected_word2;
logic        expected_pending = 1'b0;
int          accept_cycle = 0;
int          solve_cycles_min = 1000000;
int          solve_cycles_max = 0;
longint      solve_cycles_total = 0;
int          records = 0;
int          commits_done = 0;
int          cover_zero_den = 0;
int          cover_ratio_sat = 0;
int          cover_est_sat = 0;
int          cover_uncommitted = 0;
logic [4:0]  accepted_ctx;
logic [15:0] accepted_seq;
logic        accepted_overlong;
logic        accepted_first;
int          accepted_trim_a;
int          accepted_trim_b;
logic        solve_reading_before = 1'b0;
logic        commit_reading_before = 1'b0;
logic        commit_busy_before = 1'b0;
logic        record_valid_before = 1'b0;
logic        bank_claim_before = 1'b0;
int          record_wait = 0;
logic        accepted_before = 1'b0;

always @(posedge core_clk) begin
    if (rst_n) begin
        logic solve_reading;
        logic commit_reading;

        if (solve_valid && solve_ready) begin
            accept_cycle = cycle;
            accepted_ctx = solve_ctx;
            accepted_seq = solve_seq;
            accepted_overlong = solve_overlong;
            accepted_first = solve_first;
            accepted_trim_a = int'($signed(cfg_trim_a));
            accepted_trim_b = int'($signed(cfg_trim_b));
            if (expected_pending || record_valid)
                report_error("solve accepted while a record waits");
        end

        solve_reading = (dut.phase == 4'd3) && !dut.commit_mode;
        commit_reading = (dut.phase == 4'd3) && dut.commit_mode;

        if (solve_reading && !solve_reading_before) begin
            int estimate_a;
            int estimate_b;
            logic [2:0] flags_a;
            logic [2:0] flags_b;
            logic uncommitted;
            uncommitted = templates_uncommitted;
            reference_reader(int'(accepted_ctx), 0, accepted_trim_a, estimate_a, flags_a);
            reference_reader(int'(accepted_ctx), 1, accepted_trim_b, estimate_b, flags_b);
            expected_word0 = {4'hC, 4'd2, 3'b0, accepted_ctx, accepted_seq};
            expected_word1 = {16'(estimate_a), 16'(estimate_b)};
            expected_word2 = {23'b0, flags_b[2], flags_a[2], flags_b[1], flags_a[1], flags_b[0], flags_a[0],
                              accepted_first, uncommitted, accepted_overlong};
            expected_pending = 1'b1;
            cover_zero_den += int'(flags_a[0]) + int'(flags_b[0]);
            cover_ratio_sat += int'(flags_a[1]) + int'(flags_b[1]);
            cover_est_sat += int'(flags_a[2]) + int'(flags_b[2]);
            cover_uncommitted += int'(uncommitted);
        end
        solve_reading_before = solve_reading;

        if (commit_reading && !commit_reading_before)
            reference_commit();
        commit_reading_before = commit_reading;

        if (commit_busy_before && !commit_busy) begin
            commits_done++;
            for (int k = 0; k < 6; k++) begin
                checks++;
                if (held_slot(k) !== 24'(ref_held_slots[k]))
                    report_error($sformatf("held slot %0d: got %06h, expected %06h", k, held_slot(k), 24'(ref_held_slots[k])));
            end
            checks++;
            if (templates_uncommitted !== 1'b0)
                report_error("template state after a commit");
        end
        commit_busy_before = commit_busy;

        // accesses only by the owner, and the bank interlock from acceptance on
        if ((sol_bank_req && !sol_bank_own) || (sol_tpl_req && !sol_tpl_own))
            report_error("access without the token");
        if (accepted_before && !solver_bank_pending)
            report_error("bank reads not pending after acceptance");
        accepted_before = solve_valid && solve_ready;

        // the bank claim ends before the record
        if (bank_claim_before && !sol_bank_claim && record_valid)
            report_error("bank claim held until the record");
        bank_claim_before = sol_bank_claim;
    end
end

// A template write leaves the templates uncommitted.
logic written_before = 1'b0;

always @(posedge core_clk) begin
    if (rst_n && written_before) begin
        checks++;
        if (templates_uncommitted !== 1'b1)
            report_error("template state after a write");
    end
    written_before = template_written;
end

always @(posedge core_clk) begin
    #1;
    if (rst_n) begin
        if (record_valid && !record_valid_before) begin
            int cycles;
            cycles = cycle - accept_cycle;
            if (cycles < solve_cycles_min)
                solve_cycles_min = cycles;
            if (cycles > solve_cycles_max)
                solve_cycles_max = cycles;
            solve_cycles_total += longint'(cycles);
            records++;
            checks++;
            if (cycles > SOLVE_BUDGET)
                report_error($sformatf("solve took %0d cycles, budget %0d", cycles, SOLVE_BUDGET));
            if (!expected_pending)
                report_error("record without a solve");
            if (record_word0 !== expected_word0 || record_word1 !== expected_word1 || record_word2 !== expected_word2)
                report_error($sformatf("record %08h %08h %08h, expected %08h %08h %08h", record_word0, record_word1,
                                       record_word2, expected_word0, expected_word1, expected_word2));
            expected_pending = 1'b0;
            record_wait = $urandom_range(3) == 0 ? $urandom_range(400) : $urandom_range(4);
        end
        if (record_valid && record_valid_before && (record_word0 !== expected_word0 || record_word1 !== expected_word1
                                                    || record_word2 !== expected_word2))
            report_error("record changed while waiting");
        record_taken = 1'b0;
        if (record_valid) begin
            if (record_wait == 0)
                record_taken = 1'b1;
            else
                record_wait--;
        end
        if (solve_ready && record_valid)
            report_error("ready while a record waits");
        record_valid_before = record_valid & ~record_taken;
    end
end

// PACKET BANK TRAFFIC
// Writes of running bank words now and then, each under the bank token.
initial begin
    wait (rst_n);
    forever begin
        repeat ($urandom_range(400)) @(posedge core_clk);
        #1;
        pkt_bank_claim = 1'b1;
        do begin
            @(posedge core_clk);
            #1;
        end while (!pkt_bank_own);
        repeat ($urandom_range(1, 6)) begin
            pkt_bank_req = 1'b1;
            pkt_bank_select = 2'($urandom);
            pkt_bank_addr = 8'($urandom_range(BANK_WORDS * CONTEXTS - 1));
            pkt_bank_wdata = {$urandom, $urandom, $urandom, $urandom};
            @(posedge core_clk);
            #1;
        end
        pkt_bank_req = 1'b0;
        pkt_bank_claim = 1'b0;
    end
end

// TEST SEQUENCE
task automatic request_solve(input int ctx);
    solve_ctx = 5'(ctx);
    solve_seq = 16'($urandom);
    solve_overlong = 1'($urandom);
    solve_first = 1'($urandom);
    solve_valid = 1'b1;
    forever begin
        logic taken;
        taken = solve_ready;
        @(posedge core_clk);
        #1;
        if (taken)
            break;
    end
    solve_valid = 1'b0;
endtask

task automatic request_commit();
    commit_request = 1'b1;
    @(posedge core_clk);
    #1;
    commit_request = 1'b0;
endtask

task automatic wait_idle();
    do begin
        @(posedge core_clk);
        #1;
    end while (solve_busy || commit_busy || record_valid || expected_pending);
endtask

task automatic pick_trims();
    case ($urandom_range(4))
        0: begin cfg_trim_a = 12'h7ff; cfg_trim_b = 12'h800; end
        1: begin cfg_trim_a = 12'h800; cfg_trim_b = 12'h7ff; end
        default: begin cfg_trim_a = 12'($urandom_range(400)) - 12'd200; cfg_trim_b = 12'($urandom_range(400)) - 12'd200; end
    endcase
endtask

int solves_done = 0;

initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    checks++;
    if (templates_uncommitted !== 1'b1 || record_valid !== 1'b0 || solve_ready !== 1'b1)
        report_error("state after reset");
    for (int k = 0; k < 6; k++)
        ref_held_slots[k] = 0;
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
            ref_held[i][j] = 0;

    // uncommitted solve on the reset adjugate gives zero_den
    write_templates(192, 64, 0);
    set_statistics(0, 0);
    request_solve(0);
    wait_idle();
    solves_done++;

    // templates, commit, then solves with and without interference
    for (int round = 0; solves_done < SOLVES; round++) begin
        int style;
        style = (round % 5 == 4) ? 1 + $urandom_range(2) : 0;
        write_templates(0, 12 * TILE_LAGS, style);
        if (round % 7 != 3)
            request_commit();
        wait_idle();
        for (int n = 0; n < 12 && solves_done < SOLVES; n++) begin
            int ctx;
            int event_kind;
            ctx = $urandom_range(CONTEXTS - 1);
            set_statistics(ctx, $urandom_range(4) == 0 ? $urandom_range(4) : 0);
            pick_trims();
            request_solve(ctx);
            event_kind = $urandom_range(9);
            fork
                begin
                    repeat ($urandom_range(300)) @(posedge core_clk);
                    #1;
                    if (event_kind == 0)
                        request_commit();
                    else if (event_kind == 1)
                        write_templates(192 + $urandom_range(63), 1, 0);
                    cfg_trim_a = 12'($urandom);
                    cfg_trim_b = 12'($urandom);
                end
            join
            wait_idle();
            solves_done++;
        end
    end

    repeat (10) @(posedge core_clk);
    if (cover_zero_den == 0)
        report_error("zero_den never exercised");
    if (cover_ratio_sat == 0)
        report_error("ratio_sat never exercised");
    if (cover_est_sat == 0)
        report_error("est_sat never exercised");
    if (cover_uncommitted == 0)
        report_error("uncommitted flag never exercised");
    if (ref_cover_negative == 0)
        report_error("negative ratio never exercised");
    if (commits_done == 0)
        report_error("no commit finished");
    $display("SOLVER TILE_LAGS %0d: records %0d, commits %0d, zero_den %0d, ratio_sat %0d, est_sat %0d, uncommitted %0d, largest sb %0d, checks %0d",
             TILE_LAGS, records, commits_done, cover_zero_den, cover_ratio_sat, cover_est_sat, cover_uncommitted,
             ref_max_rhs_shift, checks);
    $display("SOLVE CYCLES accept to record: min %0d, max %0d, mean %0d", solve_cycles_min, solve_cycles_max,
             int'(solve_cycles_total / (records == 0 ? 64'sd1 : longint'(records))));
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

initial begin
    #50000000;
    $display("UNIT FAIL (timeout)");
    $finish;
end

endmodule
