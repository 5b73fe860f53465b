module xte_average_unit_tb;

parameter TILE_LAGS = 5;
parameter SLOTS_RUN = 400;

localparam WORDS = 4 * TILE_LAGS;
localparam BANK_WORDS = 2 * TILE_LAGS;
localparam SLOTS = 64 / WORDS;
localparam CONTEXTS = (256 / BANK_WORDS < 32) ? 256 / BANK_WORDS : 32;

// DUT
logic         core_clk;
logic         rst_n;
logic         scan_en = 1'b0;
logic         slot_ready;
logic [2:0]   slot_index;
logic [4:0]   slot_ctx;
logic [2:0]   slot_shift;
logic         slot_overlong;
logic [15:0]  slot_seq;
logic         slot_release;
logic         avg_snap_req;
logic [5:0]   avg_snap_addr;
logic         avg_snap_gnt;
logic         avg_snap_rvalid;
logic [255:0] snap_rdata;
logic         avg_bank_claim;
logic         avg_bank_own;
logic         avg_bank_req;
logic         avg_bank_we;
logic [1:0]   avg_bank_select;
logic [7:0]   avg_bank_addr;
logic [127:0] avg_bank_wdata;
logic         avg_bank_rvalid;
logic [127:0] bank_rdata;
logic         valid_clear = 1'b0;
logic [31:0]  valid_clear_mask = '0;
logic         solve_ready = 1'b0;
logic         solver_bank_pending = 1'b0;
logic         solve_valid;
logic [4:0]   solve_ctx;
logic [15:0]  solve_seq;
logic         solve_overlong;
logic         solve_first;
logic [31:0]  context_valid;
logic         averaging_busy;
logic [15:0]  count_unsupported;

logic         sol_bank_claim = 1'b0;
logic         pkt_bank_claim = 1'b0;
logic         sol_bank_own;
logic         pkt_bank_own;
logic         sol_tpl_own;
logic         pkt_tpl_own;
logic         pkt_bank_req = 1'b0;
logic [1:0]   pkt_bank_select = '0;
logic [7:0]   pkt_bank_addr = '0;
logic         sol_bank_rvalid;
logic         pkt_bank_rvalid;
logic         sol_tpl_rvalid;
logic         pkt_tpl_rvalid;
logic [31:0]  tpl_rdata;

xte_average #(
    .TILE_LAGS (TILE_LAGS)
) dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_ready          (slot_ready),
    .slot_index          (slot_index),
    .slot_ctx            (slot_ctx),
    .slot_shift          (slot_shift),
    .slot_overlong       (slot_overlong),
    .slot_seq            (slot_seq),
    .slot_release        (slot_release),
    .avg_snap_req        (avg_snap_req),
    .avg_snap_addr       (avg_snap_addr),
    .avg_snap_gnt        (avg_snap_gnt),
    .avg_snap_rvalid     (avg_snap_rvalid),
    .snap_rdata          (snap_rdata),
    .avg_bank_claim      (avg_bank_claim),
    .avg_bank_own        (avg_bank_own),
    .avg_bank_req        (avg_bank_req),
    .avg_bank_we         (avg_bank_we),
    .avg_bank_select     (avg_bank_select),
    .avg_bank_addr       (avg_bank_addr),
    .avg_bank_wdata      (avg_bank_wdata),
    .avg_bank_rvalid     (avg_bank_rvalid),
    .bank_rdata          (bank_rdata),
    .valid_clear         (valid_clear),
    .valid_clear_mask    (valid_clear_mask),
    .solve_ready         (solve_ready),
    .solver_bank_pending (solver_bank_pending),
    .solve_valid         (solve_valid),
    .solve_ctx           (solve_ctx),
    .solve_seq           (solve_seq),
    .solve_overlong      (solve_overlong),
    .solve_first         (solve_first),
    .context_valid       (context_valid),
    .averaging_busy      (averaging_busy),
    .count_unsupported   (count_unsupported)
);

xte_banks banks (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .avg_bank_claim  (avg_bank_claim),
    .sol_bank_claim  (sol_bank_claim),
    .pkt_bank_claim  (pkt_bank_claim),
    .avg_bank_own    (avg_bank_own),
    .sol_bank_own    (sol_bank_own),
    .pkt_bank_own    (pkt_bank_own),
    .sol_tpl_claim   (1'b0),
    .pkt_tpl_claim   (1'b0),
    .sol_tpl_own     (sol_tpl_own),
    .pkt_tpl_own     (pkt_tpl_own),
    .avg_bank_req    (avg_bank_req),
    .avg_bank_we     (avg_bank_we),
    .avg_bank_select (avg_bank_select),
    .avg_bank_addr   (avg_bank_addr),
    .avg_bank_wdata  (avg_bank_wdata),
    .avg_bank_rvalid (avg_bank_rvalid),
    .sol_bank_req    (1'b0),
    .sol_bank_select (2'b0),
    .sol_bank_addr   (8'b0),
    .sol_bank_rvalid (sol_bank_rvalid),
    .pkt_bank_req    (pkt_bank_req),
    .pkt_bank_we     (1'b0),
    .pkt_bank_select (pkt_bank_select),
    .pkt_bank_addr   (pkt_bank_addr),
    .pkt_bank_wdata  (128'b0),
    .pkt_bank_rvalid (pkt_bank_rvalid),
    .bank_rdata      (bank_rdata),
    .sol_tpl_req     (1'b0),
    .sol_tpl_addr    (8'b0),
    .sol_tpl_rvalid  (sol_tpl_rvalid),
    .pkt_tpl_req     (1'b0),
    .pkt_tpl_we      (1'b0),
    .pkt_tpl_addr    (8'b0),
    .pkt_tpl_wdata   (32'b0),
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

task automatic report_error(input string what);
    errors++;
    if (errors <= 20)
        $display("MISMATCH cycle %0d: %s", cycle, what);
endtask

// SNAPSHOT STAND-IN
// Slots fill in ring order. Reads answer three cycles after the grant, and
// refusal windows stand for drains.
logic [255:0] snapshot [64];
logic [4:0]   slot_context [SLOTS];
logic [2:0]   slot_shift_of [SLOTS];
logic         slot_overlong_of [SLOTS];
logic [15:0]  slot_seq_of [SLOTS];
logic         slot_full [SLOTS];
int           head = 0;
int           fill = 0;
int           refuse_left = 0;
logic [255:0] read_pipe [3];
logic [2:0]   read_valid_pipe = '0;

assign slot_ready = slot_full[head];
assign slot_index = 3'(head);
assign slot_ctx = slot_context[head];
assign slot_shift = slot_shift_of[head];
assign slot_overlong = slot_overlong_of[head];
assign slot_seq = slot_seq_of[head];
assign avg_snap_gnt = avg_snap_req & (refuse_left == 0);

always @(posedge core_clk) begin
    read_pipe[0] <= snapshot[avg_snap_addr];
    read_pipe[1] <= read_pipe[0];
    read_valid_pipe <= {read_valid_pipe[1:0], avg_snap_gnt};
    // other cycles show unrelated data, as after a packet read
    if (read_valid_pipe[1])
        snap_rdata <= read_pipe[1];
    else if (read_valid_pipe[0] | ($urandom_range(3) == 0))
        snap_rdata <= {8{$urandom}};
    avg_snap_rvalid <= read_valid_pipe[1];
end

// REFERENCE
int   ref_bank [32][4][BANK_WORDS][4];
logic ref_valid [32];
logic ref_hold [32];
int   unsupported_expected = 0;
int   solves_seen = 0;
int   first_loads = 0;
int   max_busy = 0;
int   min_busy = 1000000;
int   busy_cycles = 0;
logic busy_before = 1'b0;
int   current_slot = -1;
logic expected_first;
int   shift_count [8];

function automatic int average_lane(input int stored, input int sector, input int k);
    longint difference;
    difference = longint'(sector) - longint'(stored);
    return int'(longint'(stored) + (difference >>> k));
endfunction

function automatic logic [127:0] sram_word(input int bank, input int address);
    case (bank)
        0: return banks.running[0].u_sram.u_macro.memory[address];
        1: return banks.running[1].u_sram.u_macro.memory[address];
        2: return banks.running[2].u_sram.u_macro.memory[address];
        default: return banks.running[3].u_sram.u_macro.memory[address];
    endcase
endfunction

// Apply the sector of the slot being started to the reference.
task automatic reference_update(input int slot);
    int ctx;
    int k;
    ctx = int'(slot_context[slot]);
    k = int'(slot_shift_of[slot]);
    expected_first = !ref_valid[ctx];
    if (expected_first)
        first_loads++;
    shift_count[k]++;
    for (int t = 0; t < 4; t++)
        for (int i = 0; i < TILE_LAGS; i++)
            for (int h = 0; h < 2; h++)
                for (int l = 0; l < 4; l++) begin
                    int sector;
                    sector = int'(snapshot[slot * WORDS + t * TILE_LAGS + i][32 * (4 * h + l) +: 32]);
                    if (expected_first)
                        ref_bank[ctx][t][2 * i + h][l] = sector;
                    else
                        ref_bank[ctx][t][2 * i + h][l] = average_lane(ref_bank[ctx][t][2 * i + h][l], sector, k);
                end
endtask

task automatic compare_context(input int ctx);
    for (int t = 0; t < 4; t++)
        for (int w = 0; w < BANK_WORDS; w++) begin
            logic [127:0] word;
            word = sram_word(t, ctx * BANK_WORDS + w);
            for (int l = 0; l < 4; l++) begin
                checks++;
                if (word[32 * l +: 32] !== 32'(ref_bank[ctx][t][w][l]))
                    report_error($sformatf("ctx %0d bank %0d word %0d lane %0d: got %08h, expected %08h",
                                           ctx, t, w, l, word[32 * l +: 32], ref_bank[ctx][t][w][l]));
            end
        end
endtask

// Fill one free slot with a random sector.
task automatic fill_slot();
    int ctx;
    int pick;
    pick = $urandom_range(9);
    if (pick < 7)
        ctx = $urandom_range(3);
    else
        ctx = $urandom_range(31);
    if (ctx >= CONTEXTS && $urandom_range(3) != 0)
        ctx = ctx % CONTEXTS;
    for (int w = 0; w < WORDS; w++) begin
        logic [255:0] word;
        for (int lane = 0; lane < 8; lane++) begin
            case ($urandom_range(7))
                0: word[32 * lane +: 32] = 32'h7fffffff;
                1: word[32 * lane +: 32] = 32'h80000000;
                2: word[32 * lane +: 32] = 32'($urandom_range(255)) - 32'd128;
                default: word[32 * lane +: 32] = $urandom;
            endcase
        end
        snapshot[fill * WORDS + w] = word;
    end
    slot_context[fill] = 5'(ctx);
    slot_shift_of[fill] = 3'($urandom_range(7));
    slot_overlong_of[fill] = 1'($urandom_range(1));
    slot_seq_of[fill] = 16'($urandom);
    slot_full[fill] = 1'b1;
    fill = (fill + 1) % SLOTS;
endtask

// STIMULUS AND CHECKS
int   slots_filled = 0;
int   slots_done = 0;
int   pending_left = 0;
int   pkt_hold = 0;
logic apply_holds = 1'b0;
int   compare_delay = 0;
int   compare_ctx = 0;
logic solver_bank_pending_was = 1'b0;
logic solve_valid_was = 1'b0;

initial begin
    for (int s = 0; s < SLOTS; s++)
        slot_full[s] = 1'b0;
    for (int c = 0; c < 32; c++) begin
        ref_valid[c] = 1'b0;
        ref_hold[c] = 1'b0;
    end
    for (int k = 0; k < 8; k++)
        shift_count[k] = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
end

always @(posedge core_clk)
    cycle <= cycle + 1;

// Handshakes and clears are taken on the values before the edge.
wire start_now = slot_ready & ~averaging_busy & ~slot_release & ~solve_valid & ~solver_bank_pending;

always @(posedge core_clk) begin
    if (rst_n) begin
        if (solve_valid && solve_ready) begin
            solves_seen++;
            pending_left = 1 + $urandom_range(40);
        end
        if (valid_clear) begin
            for (int c = 0; c < 32; c++)
                if (valid_clear_mask[c]) begin
                    if (averaging_busy || start_now)
                        ref_hold[c] = 1'b1;
                    else
                        ref_valid[c] = 1'b0;
                end
        end
    end
end

// Checks and new stimulus just after the edge.
always @(posedge core_clk) begin
    #1;
    if (rst_n) begin
        if (apply_holds) begin
            for (int c = 0; c < 32; c++)
                if (ref_hold[c]) begin
                    ref_valid[c] = 1'b0;
                    ref_hold[c] = 1'b0;
                end
            apply_holds = 1'b0;
        end

        // the last write reaches the SRAM two cycles after the release
        if (compare_delay > 0) begin
            compare_delay--;
            if (compare_delay == 0)
                compare_context(compare_ctx);
        end

        // start, seen as the rise of busy
        if (averaging_busy && !busy_before) begin
            current_slot = head;
            if (solver_bank_pending_was)
                report_error("start while the solver had bank reads pending");
            if (solve_valid_was)
                report_error("start while an own solve request was pending");
            reference_update(head);
            busy_cycles = 0;
        end
        if (averaging_busy)
            busy_cycles++;
        busy_before = averaging_busy;

        // release, after an update or for an unsupported context
        if (slot_release) begin
            if (!slot_full[head])
                report_error("release of an empty slot");
            if (current_slot == head) begin
                int ctx;
                ctx = int'(slot_context[head]);
                current_slot = -1;
                if (busy_cycles > max_busy)
                    max_busy = busy_cycles;
                if (busy_cycles < min_busy)
                    min_busy = busy_cycles;
                checks++;
                if (!solve_valid)
                    report_error("no solve request after an update");
                if (solve_ctx !== 5'(ctx) || solve_seq !== slot_seq_of[head]
                    || solve_overlong !== slot_overlong_of[head] || solve_first !== expected_first)
                    report_error("solve request fields");
                compare_delay = 3;
                compare_ctx = ctx;
                ref_valid[ctx] = 1'b1;
                apply_holds = 1'b1;
            end
            else begin
                if (int'(slot_context[head]) < CONTEXTS)
                    report_error("release without an update");
                unsupported_expected++;
                apply_holds = 1'b1;
            end
            slot_full[head] = 1'b0;
            head = (head + 1) % SLOTS;
            slots_done++;
        end

        for (int c = 0; c < 32; c++) begin
            checks++;
            if (context_valid[c] !== ref_valid[c])
                report_error($sformatf("valid bit %0d: got %0b, expected %0b", c, context_valid[c], ref_valid[c]));
        end
        checks++;
        if (count_unsupported !== 16'(unsupported_expected))
            report_error($sformatf("unsupported count %0d, expected %0d", count_unsupported, unsupported_expected));

        // solver stand-in
        solver_bank_pending = (pending_left > 0);
        if (pending_left > 0)
            pending_left--;
        solve_ready = ($urandom_range(3) != 0) && !solver_bank_pending;

        // valid clears
        valid_clear = 1'b0;
        if ($urandom_range(300) == 0) begin
            valid_clear = 1'b1;
            valid_clear_mask = $urandom & $urandom;
        end

        // drain refusal windows
        if (refuse_left > 0)
            refuse_left--;
        else if ($urandom_range(80) == 0)
            refuse_left = $urandom_range(20);

        // packet core holding the bank token now and then
        if (pkt_hold > 0)
            pkt_hold--;
        else if ($urandom_range(50) == 0)
            pkt_hold = $urandom_range(12);
        pkt_bank_claim = (pkt_hold > 0);
        pkt_bank_req = pkt_bank_own && ($urandom_range(1) == 0);
        pkt_bank_select = 2'($urandom);
        pkt_bank_addr = 8'($urandom);
        if (pkt_bank_own && avg_bank_own)
            report_error("two bank owners");

        // new sectors
        if (slots_filled < SLOTS_RUN && !slot_full[fill] && $urandom_range(30) == 0) begin
            fill_slot();
            slots_filled++;
        end
    end
    solver_bank_pending_was = solver_bank_pending;
    solve_valid_was = solve_valid;
end

initial begin
    wait (rst_n);
    while (slots_done < SLOTS_RUN && cycle < 400 * SLOTS_RUN)
        @(posedge core_clk);
    repeat (5) @(posedge core_clk);
    #2;
    if (slots_done < SLOTS_RUN)
        report_error($sformatf("only %0d of %0d slots finished", slots_done, SLOTS_RUN));
    if (first_loads == 0)
        report_error("no first-sector load was exercised");
    for (int k = 0; k < 8; k++)
        if (shift_count[k] == 0)
            report_error($sformatf("shift %0d was never exercised", k));
    $display("AVERAGE TILE_LAGS %0d: slots %0d, solves %0d, first loads %0d, unsupported %0d, checks %0d, update %0d to %0d cycles",
             TILE_LAGS, slots_done, solves_seen, first_loads, unsupported_expected, checks, min_busy, max_busy);
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule
