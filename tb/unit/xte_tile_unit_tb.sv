module xte_tile_unit_tb;

parameter TILE_LAGS = 4;
parameter SECTORS = 300;

localparam WORDS = 4 * TILE_LAGS;
localparam HISTORY = 3;

// DUT
logic        core_clk;
logic        rst_n;
logic [23:0] thru_in_a;
logic [23:0] thru_in_b;
logic        thru_in_sos;
logic        thru_in_eos;
logic [4:0]  thru_in_ctx;
logic [23:0] cur_in_a;
logic [23:0] cur_in_b;
logic        cur_in_sos;
logic        cur_in_eos;
logic [23:0] del_in_a;
logic [23:0] del_in_b;
logic [23:0] thru_out_a;
logic [23:0] thru_out_b;
logic        thru_out_sos;
logic        thru_out_eos;
logic [4:0]  thru_out_ctx;
logic [23:0] cur_out_a;
logic [23:0] cur_out_b;
logic        cur_out_sos;
logic        cur_out_eos;
logic [23:0] del_out_a;
logic [23:0] del_out_b;
logic        drain_shift = 1'b0;
logic [31:0] drain_data;
logic        scan_en = 1'b0;
logic [3:0]  scan_in = 4'b0;
logic [3:0]  scan_out;

xte_tile #(
    .TILE_LAGS (TILE_LAGS)
) dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .thru_in_a    (thru_in_a),
    .thru_in_b    (thru_in_b),
    .thru_in_sos  (thru_in_sos),
    .thru_in_eos  (thru_in_eos),
    .thru_in_ctx  (thru_in_ctx),
    .cur_in_a     (cur_in_a),
    .cur_in_b     (cur_in_b),
    .cur_in_sos   (cur_in_sos),
    .cur_in_eos   (cur_in_eos),
    .del_in_a     (del_in_a),
    .del_in_b     (del_in_b),
    .thru_out_a   (thru_out_a),
    .thru_out_b   (thru_out_b),
    .thru_out_sos (thru_out_sos),
    .thru_out_eos (thru_out_eos),
    .thru_out_ctx (thru_out_ctx),
    .cur_out_a    (cur_out_a),
    .cur_out_b    (cur_out_b),
    .cur_out_sos  (cur_out_sos),
    .cur_out_eos  (cur_out_eos),
    .del_out_a    (del_out_a),
    .del_out_b    (del_out_b),
    .drain_shift  (drain_shift),
    .drain_data   (drain_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
);

initial begin
    core_clk = 1'b0;
    forever
        #5 core_clk = ~core_clk;
end

// REFERENCE STATE
logic [23:0] del_a_history [HISTORY];   // index 0 is the newest word
logic [23:0] del_b_history [HISTORY];
logic [54:0] thru_expected;
logic [49:0] cur_expected;
logic        outputs_known = 1'b0;

int          sum [4][TILE_LAGS];
logic        in_sector = 1'b0;
int          snapshot [WORDS];
int          capture_cycle = -1;
int          drain_model [WORDS];
logic        drain_known = 1'b0;

int          cycle = 0;
int          errors = 0;
int          checks = 0;
int          words_compared = 0;
int          sectors_done = 0;

// Signed sample p of a word
function automatic int sample(input logic [23:0] word, input int p);
    logic signed [5:0] value;
    value = word[6*p +: 6];
    return int'(value);
endfunction

// Window sample j of the delayed stream, j = -8 to 3
function automatic int window(input logic [23:0] history [HISTORY], input int j);
    if (j >= 0)
        return sample(history[0], j);
    else if (j >= -4)
        return sample(history[1], j + 4);
    else
        return sample(history[2], j + 8);
endfunction

function automatic logic [23:0] window_word(input logic [23:0] history [HISTORY], input int first);
    logic [23:0] word;
    for (int q = 0; q < 4; q++)
        word[6*q +: 6] = 6'(window(history, first + q));
    return word;
endfunction

function automatic int product_sum(input int kind, input int lag);
    logic [23:0] x_word;
    int total;
    x_word = (kind == 0 || kind == 2) ? cur_in_a : cur_in_b;
    total = 0;
    for (int p = 0; p < 4; p++) begin
        if (kind == 0 || kind == 3)
            total += sample(x_word, p) * window(del_a_history, p - lag);
        else
            total += sample(x_word, p) * window(del_b_history, p - lag);
    end
    return total;
endfunction

task automatic report_error(input string what, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 20)
        $display("MISMATCH cycle %0d %s: got %0h, expected %0h", cycle, what, got, want);
endtask

// OUTPUT CHECKS
// Outputs are compared half a period after the edge that produced them.
task automatic check_outputs();
    if (outputs_known) begin
        checks++;
        if ({thru_out_a, thru_out_b, thru_out_sos, thru_out_eos, thru_out_ctx} !== thru_expected)
            report_error("thru_out", 64'({thru_out_a, thru_out_b, thru_out_sos, thru_out_eos, thru_out_ctx}), 64'(thru_expected));
        if ({cur_out_a, cur_out_b, cur_out_sos, cur_out_eos} !== cur_expected)
            report_error("cur_out", 64'({cur_out_a, cur_out_b, cur_out_sos, cur_out_eos}), 64'(cur_expected));
        if (del_out_a !== window_word(del_a_history, -TILE_LAGS))
            report_error("del_out_a", 64'(del_out_a), 64'(window_word(del_a_history, -TILE_LAGS)));
        if (del_out_b !== window_word(del_b_history, -TILE_LAGS))
            report_error("del_out_b", 64'(del_out_b), 64'(window_word(del_b_history, -TILE_LAGS)));
    end
    if (drain_known) begin
        words_compared++;
        if (drain_data !== 32'(drain_model[0]))
            report_error("drain_data", 64'(drain_data), 64'($unsigned(drain_model[0])));
    end
    if (scan_out !== 4'b0)
        report_error("scan_out", 64'(scan_out), 64'(0));
endtask

// REFERENCE UPDATE
// Models the edge that samples the inputs now on the ports.
task automatic clock_reference();
    int values [4][TILE_LAGS];

    for (int h = HISTORY - 1; h > 0; h--) begin
        del_a_history[h] = del_a_history[h-1];
        del_b_history[h] = del_b_history[h-1];
    end
    del_a_history[0] = del_in_a;
    del_b_history[0] = del_in_b;

    thru_expected = {thru_in_a, thru_in_b, thru_in_sos & rst_n, thru_in_eos & rst_n, thru_in_ctx};
    cur_expected = {cur_in_a, cur_in_b, cur_in_sos & rst_n, cur_in_eos & rst_n};
    outputs_known = 1'b1;

    // drain chain
    if (cycle == capture_cycle) begin
        drain_model = snapshot;
        drain_known = 1'b1;
        capture_cycle = -1;
    end
    else if (drain_shift) begin
        for (int w = 0; w < WORDS - 1; w++)
            drain_model[w] = drain_model[w+1];
        drain_model[WORDS-1] = 0;
    end

    // sector sums
    for (int kind = 0; kind < 4; kind++)
        for (int lag = 0; lag < TILE_LAGS; lag++)
            values[kind][lag] = product_sum(kind, lag);

    if (!rst_n)
        in_sector = 1'b0;
    else if (cur_in_sos) begin
        sum = values;
        in_sector = 1'b1;
    end
    else if (in_sector) begin
        for (int kind = 0; kind < 4; kind++)
            for (int lag = 0; lag < TILE_LAGS; lag++)
                sum[kind][lag] += values[kind][lag];
    end

    if (rst_n && cur_in_eos) begin
        in_sector = 1'b0;
        for (int kind = 0; kind < 4; kind++)
            for (int lag = 0; lag < TILE_LAGS; lag++)
                snapshot[kind * TILE_LAGS + lag] = sum[kind][lag];
        capture_cycle = cycle + 3;
    end
endtask

// STIMULUS
// Sector fill patterns
localparam FILL_RANDOM = 0;
localparam FILL_MAXIMUM = 1;
localparam FILL_MINIMUM = 2;
localparam FILL_SPARSE = 3;

int fill;

function automatic logic [23:0] random_word(input int pattern, input logic reader_cur);
    logic [23:0] word;
    word = 24'($urandom);
    case (pattern)
        FILL_MAXIMUM:
            word = {4{6'b100000}};
        FILL_MINIMUM:
            word = reader_cur ? {4{6'b100000}} : {4{6'b011111}};
        FILL_SPARSE:
            for (int p = 0; p < 4; p++)
                if ($urandom_range(3) != 0)
                    word[6*p +: 6] = 6'b0;
        default: ;
    endcase
    return word;
endfunction

task automatic drive_word(input logic sos, input logic eos, input logic shift);
    thru_in_a = 24'($urandom);
    thru_in_b = 24'($urandom);
    thru_in_sos = $urandom_range(7) == 0;
    thru_in_eos = $urandom_range(7) == 0;
    thru_in_ctx = 5'($urandom);
    cur_in_a = random_word(fill, 1'b1);
    cur_in_b = random_word(fill, 1'b1);
    cur_in_sos = sos;
    cur_in_eos = eos;
    del_in_a = random_word(fill, 1'b0);
    del_in_b = random_word(fill, 1'b0);
    drain_shift = shift;
endtask

int drain_shifts_left = 0;
int drain_start = 0;
logic reset_request = 1'b1;

// Each step checks the last edge, drives the next one and clocks it.
task automatic step(input logic sos, input logic eos);
    logic shift;
    @(negedge core_clk);
    check_outputs();
    shift = drain_shifts_left > 0 && cycle >= drain_start && capture_cycle < 0 && $urandom_range(2) != 0;
    if (shift)
        drain_shifts_left--;
    rst_n = !reset_request;
    drive_word(sos, eos, shift);
    clock_reference();
    @(posedge core_clk);
    cycle++;
endtask

task automatic wait_for_drain();
    while (drain_shifts_left > 0 || capture_cycle >= 0)
        step(1'b0, 1'b0);
endtask

initial begin
    int length;
    int restart;

    for (int h = 0; h < HISTORY; h++) begin
        del_a_history[h] = '0;
        del_b_history[h] = '0;
    end
    fill = FILL_RANDOM;

    // reset with random markers on the inputs
    reset_request = 1'b1;
    repeat (4)
        step(1'($urandom_range(1)), 1'($urandom_range(1)));
    reset_request = 1'b0;
    repeat (3)
        step(1'b0, 1'b0);

    for (int s = 0; s < SECTORS; s++) begin
        case (s % 10)
            3: fill = FILL_MAXIMUM;
            6: fill = FILL_MINIMUM;
            8: fill = FILL_SPARSE;
            default: fill = FILL_RANDOM;
        endcase

        // idle words outside the sector
        repeat ($urandom_range(4))
            step(1'b0, 1'b0);

        if (s % 50 == 25)
            length = 3000;
        else
            length = $urandom_range(60, 2);
        restart = ($urandom_range(9) == 0) ? $urandom_range(length - 1, 1) : 0;

        step(1'b1, 1'b0);
        for (int n = 1; n < length - 1; n++)
            step(n == restart, 1'b0);

        // the end may not land in a drain
        while (drain_shifts_left > 0)
            step(1'b0, 1'b0);
        step(1'b0, 1'b1);

        drain_shifts_left = WORDS + 2;
        drain_start = cycle + 3 + $urandom_range(3);
        sectors_done++;

        // a reset between sectors once the drain is done
        if (s % 100 == 99) begin
            wait_for_drain();
            reset_request = 1'b1;
            repeat (3)
                step(1'($urandom_range(1)), 1'($urandom_range(1)));
            reset_request = 1'b0;
        end
    end
    wait_for_drain();
    repeat (4)
        step(1'b0, 1'b0);

    $display("tile unit test: TILE_LAGS %0d, %0d sectors, %0d cycles, %0d port checks, %0d drain words compared, %0d errors",
             TILE_LAGS, sectors_done, cycle, checks, words_compared, errors);
    if (errors == 0 && sectors_done == SECTORS && words_compared > SECTORS * WORDS)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL");
    $finish;
end

endmodule
