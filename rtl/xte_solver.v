// Offset solver and template commit on two multiply-accumulate units.
module xte_solver #(
    parameter TILE_LAGS = 5
) (
    input              core_clk,
    input              rst_n,
    input              scan_en,

    input              solve_valid,
    input      [4:0]   solve_ctx,
    input      [15:0]  solve_seq,
    input              solve_overlong,
    input              solve_first,
    output             solve_ready,
    output             solver_bank_pending,
    input      [11:0]  cfg_trim_a,
    input      [11:0]  cfg_trim_b,
    input              commit_request,
    input              template_written,

    output             sol_bank_claim,
    input              sol_bank_own,
    output             sol_bank_req,
    output     [1:0]   sol_bank_select,
    output     [7:0]   sol_bank_addr,
    input              sol_bank_rvalid,
    input      [127:0] bank_rdata,
    output             sol_tpl_claim,
    input              sol_tpl_own,
    output             sol_tpl_req,
    output     [7:0]   sol_tpl_addr,
    input              sol_tpl_rvalid,
    input      [31:0]  tpl_rdata,

    output reg         record_valid,
    output     [31:0]  record_word0,
    output     [31:0]  record_word1,
    output     [31:0]  record_word2,
    input              record_taken,

    output reg         templates_uncommitted,
    output             commit_busy,
    output             solve_busy
);

localparam TRACK_WORDS = 4 * TILE_LAGS;       // template words per track
localparam BANK_WORDS = 2 * TILE_LAGS;        // bank words per context
localparam LAST_OFFSET = TRACK_WORDS - 1;

localparam [3:0] IDLE          = 4'd0;
localparam [3:0] SOLVE_WAIT    = 4'd1;
localparam [3:0] COMMIT_WAIT   = 4'd2;
localparam [3:0] GROUPS        = 4'd3;
localparam [3:0] COLLECT       = 4'd4;
localparam [3:0] NORMALIZE     = 4'd5;
localparam [3:0] NUMERATOR     = 4'd6;
localparam [3:0] DENOMINATOR_A = 4'd7;
localparam [3:0] DIVIDE_A      = 4'd8;
localparam [3:0] LOAD_B        = 4'd9;
localparam [3:0] DENOMINATOR_B = 4'd10;
localparam [3:0] DIVIDE_B      = 4'd11;
localparam [3:0] FINISH        = 4'd12;
localparam [3:0] DETECT        = 4'd13;
localparam [3:0] ADJUST        = 4'd14;

genvar index;

// CONTROL STATE
reg  [3:0] phase;
reg        commit_mode;
reg        commit_pending;
reg        commit_yield;           // a waiting solve goes ahead of a repeated commit
reg        solve_active;
reg        bank_done;
reg        template_done;
reg  [3:0] step;                   // program step of the 3 x 3 products
reg        adjust_issue;
reg  [1:0] adjust_settle;          // cycles until the pair has left unit A
reg  [4:0] shift_left;
reg  [2:0] adjust_pair;

wire accept = solve_valid & solve_ready;
wire collecting = (phase == GROUPS) | (phase == COLLECT);

// A COMMIT that arrives while a commit runs sets commit_pending again. A solve
// that is waiting when that commit ends is taken first, so a stream of COMMIT
// writes can delay a solve by at most one commit.
assign solve_ready = (phase == IDLE) & ~record_valid & (~commit_pending | commit_yield);
assign solver_bank_pending = solve_active & ~bank_done;
assign sol_bank_claim = solver_bank_pending;
assign sol_tpl_claim = (solve_active & ~template_done) | commit_pending | commit_mode;
assign commit_busy = commit_pending | commit_mode;
assign solve_busy = solve_active;

// SOLVE FIELDS
// Trims and request fields are taken when the solve is accepted, and the
// template state when it owns the template bank.
reg  [4:0]  sector_context;
reg  [15:0] sector_sequence;
reg         sector_overlong;
reg         sector_first;
reg         uncommitted;
reg  [11:0] trim_a;
reg  [11:0] trim_b;
wire        fields_clk;

xte_clock_gate u_fields_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
);

always @(posedge fields_clk) begin
    sector_context <= solve_ctx;
    sector_sequence <= solve_seq;
    sector_overlong <= solve_overlong;
    sector_first <= solve_first;
    trim_a <= cfg_trim_a;
    trim_b <= cfg_trim_b;
end

always @(posedge core_clk) begin
    if ((phase == SOLVE_WAIT) & sol_bank_own & sol_tpl_own)
        uncommitted <= templates_uncommitted;
end

// GROUP ISSUE
// A group of four cycles reads one template word of track j at offset
// p x 2 x TILE_LAGS + pos with the matching bank word of each reader, or at
// commit the words of tracks m and m + 1 at the same offset.
reg  [1:0] group_cycle;
reg  [1:0] group_track;
reg  [4:0] group_offset;

wire       last_group = (group_track == 2'd2) & (group_offset == LAST_OFFSET[4:0]);
wire       part = (group_offset >= BANK_WORDS[4:0]);
wire [4:0] position = part ? group_offset - BANK_WORDS[4:0] : group_offset;
wire [1:0] next_track = (group_track == 2'd2) ? 2'd0 : group_track + 2'd1;
wire [7:0] first_word = {6'b0, group_track} * TRACK_WORDS[7:0] + {3'b0, group_offset};
wire [7:0] second_word = {6'b0, next_track} * TRACK_WORDS[7:0] + {3'b0, group_offset};
wire       group_first = (phase == GROUPS) & (group_cycle == 2'd0);
wire       group_second = (phase == GROUPS) & (group_cycle == 2'd1);

// PROFILE ISSUE
reg  [1:0]  profile_issue;         // 1 lower entry, 2 upper entry
reg  [11:0] profile_position;      // q + 2048
reg         profile_reader;

wire [5:0] profile_index = profile_position[11:6];
wire [5:0] profile_fraction = profile_position[5:0];
wire [5:0] upper_index = profile_index + {5'b0, ~&profile_index};

assign sol_bank_req = ~commit_mode & (group_first | group_second);
assign sol_bank_select = {part, group_second};
assign sol_bank_addr = {3'b0, sector_context} * BANK_WORDS[7:0] + {3'b0, position};
assign sol_tpl_req = group_first | (commit_mode & group_second) | (profile_issue != 2'd0);
assign sol_tpl_addr = (profile_issue == 2'd1) ? {2'b11, profile_index} : (profile_issue == 2'd2) ? {2'b11, upper_index} : (group_second ? second_word : first_word);

// OPERAND REGISTERS
// The first read of a group loads unit A and the second loads unit B one
// cycle later, so B takes its template word from A before A shifts. Each
// unit then takes one lane a cycle for four cycles.
reg         operand_second;
reg  [95:0] operand_a;             // four lanes of r >>> 8
reg  [31:0] byte_a;                // four template bytes
reg  [95:0] operand_b;
reg  [31:0] byte_b;
reg  [2:0]  lanes_a;
reg  [4:0]  word_a;
reg  [1:0]  block_a;
reg         product_b;
reg         restart_b;

wire        operand_strobe = collecting & (sol_bank_rvalid | sol_tpl_rvalid);
wire        load_a = operand_strobe & ~operand_second;
wire        load_b = operand_strobe & operand_second;
wire        product_a = (lanes_a != 3'd0);
wire        restart_a = product_a & (lanes_a == 3'd4) & (word_a == 5'd0);
wire        last_a = product_a & (lanes_a == 3'd1) & (word_a == LAST_OFFSET[4:0]);
wire [95:0] bank_lanes = {bank_rdata[127:104], bank_rdata[95:72], bank_rdata[63:40], bank_rdata[31:8]};
wire [95:0] cross_lanes = {bank_rdata[127:112], tpl_rdata[31:24], bank_rdata[95:80], tpl_rdata[23:16], bank_rdata[63:48], tpl_rdata[15:8], bank_rdata[31:16], tpl_rdata[7:0]};
wire        operand_a_clk;
wire        operand_b_clk;

always @(posedge core_clk) begin
    if (!rst_n) begin
        operand_second <= 1'b0;
        lanes_a <= 3'd0;
        word_a <= 5'd0;
        block_a <= 2'd0;
        product_b <= 1'b0;
        restart_b <= 1'b0;
    end
    else begin
        product_b <= product_a;
        restart_b <= restart_a;
        if (phase != GROUPS & phase != COLLECT) begin
            operand_second <= 1'b0;
            word_a <= LAST_OFFSET[4:0];
            block_a <= 2'd2;
        end
        else if (operand_strobe)
            operand_second <= ~operand_second;
        if (load_a) begin
            lanes_a <= 3'd4;
            word_a <= (word_a == LAST_OFFSET[4:0]) ? 5'd0 : word_a + 5'd1;
            if (word_a == LAST_OFFSET[4:0])
                block_a <= (block_a == 2'd2) ? 2'd0 : block_a + 2'd1;
        end
        else if (product_a)
            lanes_a <= lanes_a - 3'd1;
    end
end

xte_clock_gate u_operand_a_gate (
    .clk         (core_clk),
    .enable      (load_a | product_a),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
);

xte_clock_gate u_operand_b_gate (
    .clk         (core_clk),
    .enable      (load_b | product_b),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
);

always @(posedge operand_a_clk) begin
    if (load_a) begin
        operand_a <= bank_lanes;
        byte_a <= tpl_rdata;
    end
    else begin
        operand_a <= {24'b0, operand_a[95:24]};
        byte_a <= {8'b0, byte_a[31:8]};
    end
end

always @(posedge operand_b_clk) begin
    if (load_b) begin
        operand_b <= commit_mode ? cross_lanes : bank_lanes;
        byte_b <= byte_a;
    end
    else begin
        operand_b <= {24'b0, operand_b[95:24]};
        byte_b <= {8'b0, byte_b[31:8]};
    end
end

// WORK REGISTERS
// Words 0 to 2 take reader A's b[j] or G00, G11 and G22, and words 3 to 5
// reader B's b[j] or G01, G12 and G02. A block's sum leaves its unit three
// cycles after its last product.
wire [50:0]  total_a;
wire [50:0]  total_b;
reg  [2:0]   capture_a_delay;
reg  [5:0]   capture_block_delay;
reg          capture_b;
reg  [1:0]   capture_block_b;
wire [37:0]  work [0:5];
wire [5:0]   fits;

wire capture_a = capture_a_delay[2];
wire [1:0] capture_block_a = capture_block_delay[5:4];
wire normalize_a = (phase == NORMALIZE) & ~&fits[2:0];
wire normalize_b = (phase == NORMALIZE) & ~&fits[5:3];

always @(posedge core_clk) begin
    if (!rst_n) begin
        capture_a_delay <= 3'b0;
        capture_b <= 1'b0;
    end
    else begin
        capture_a_delay <= {capture_a_delay[1:0], last_a};
        capture_b <= capture_a;
    end
end

always @(posedge core_clk) begin
    capture_block_delay <= {capture_block_delay[3:0], block_a};
    capture_block_b <= capture_block_a;
end

generate
    for (index = 0; index < 6; index = index + 1) begin : word
        localparam READER_B = (index >= 3);
        localparam BLOCK = index % 3;

        reg  [37:0] value;
        wire        capture = READER_B ? capture_b & (capture_block_b == BLOCK[1:0]) : capture_a & (capture_block_a == BLOCK[1:0]);
        wire        normalize = READER_B ? normalize_b : normalize_a;
        wire        word_clk;

        xte_clock_gate u_word_gate (
            .clk         (core_clk),
            .enable      (capture | normalize),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
            if (capture)
                value <= READER_B ? total_b[37:0] : total_a[37:0];
            else
                value <= {value[37], value[37:1]};
        end

        assign work[index] = value;
        assign fits[index] = (value[37:23] == {15{value[37]}});
    end
endgenerate

// HELD ADJUGATE
// Slots 0 to 5 hold At00, At01, At02, At11, At12 and At22.
wire [5:0]  held_write;
wire [23:0] held [0:5];

generate
    for (index = 0; index < 6; index = index + 1) begin : adjugate
        reg  [23:0] value;
        wire        held_clk;

        xte_clock_gate u_held_gate (
            .clk         (core_clk),
            .enable      (held_write[index] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        always @(posedge held_clk) begin
            if (!rst_n)
                value <= 24'b0;
            else
                value <= total_a[23:0];
        end

        assign held[index] = value;
    end
endgenerate

// PRODUCT PROGRAM
// Steps 0 to 5 form num = u1 - u2 and steps 6 to 14 den = u0 + u1 + u2,
// with bt[i] at i = step mod 3. At commit, step 2k and 2k + 1 form the
// adjugate entry of slot k from the G values in the work registers.
reg  [6:0] program_entry;          // coefficient, work word
reg        program_negate;

wire [3:0] coefficient_select = program_entry[6:3];   // 0 to 5 held slots, 6 to 11 work words
wire [2:0] work_select = program_entry[2:0];

wire program_restart = commit_mode ? ~step[0] : (step == 4'd0) | (step == 4'd6);

always @(*) begin
    if (commit_mode) begin
        program_negate = step[0];
        case (step)
            4'd0: program_entry = {4'd7, 3'd2};
            4'd1: program_entry = {4'd10, 3'd4};
            4'd2: program_entry = {4'd11, 3'd4};
            4'd3: program_entry = {4'd9, 3'd2};
            4'd4: program_entry = {4'd9, 3'd4};
            4'd5: program_entry = {4'd11, 3'd1};
            4'd6: program_entry = {4'd6, 3'd2};
            4'd7: program_entry = {4'd11, 3'd5};
            4'd8: program_entry = {4'd9, 3'd5};
            4'd9: program_entry = {4'd6, 3'd4};
            4'd10: program_entry = {4'd6, 3'd1};
            default: program_entry = {4'd9, 3'd3};
        endcase
    end
    else begin
        program_negate = (step == 4'd3) | (step == 4'd4) | (step == 4'd5);
        case (step)
            4'd0: program_entry = {4'd1, 3'd0};
            4'd1: program_entry = {4'd3, 3'd1};
            4'd2: program_entry = {4'd4, 3'd2};
            4'd3: program_entry = {4'd2, 3'd0};
            4'd4: program_entry = {4'd4, 3'd1};
            4'd5: program_entry = {4'd5, 3'd2};
            4'd6: program_entry = {4'd0, 3'd0};
            4'd7: program_entry = {4'd1, 3'd1};
            4'd8: program_entry = {4'd2, 3'd2};
            4'd9: program_entry = {4'd1, 3'd0};
            4'd10: program_entry = {4'd3, 3'd1};
            4'd11: program_entry = {4'd4, 3'd2};
            4'd12: program_entry = {4'd2, 3'd0};
            4'd13: program_entry = {4'd4, 3'd1};
            default: program_entry = {4'd5, 3'd2};
        endcase
    end
end

wire [23:0] coefficient = (coefficient_select < 4'd6) ? held[coefficient_select[2:0]] : work[coefficient_select[2:0] - 3'd6][23:0];
wire [23:0] work_a = work[work_select][23:0];
wire [23:0] work_b = work[work_select + 3'd3][23:0];

// UNIT INPUTS
reg         profile_strobe_second;
wire        profile_strobe = ~collecting & sol_tpl_rvalid;
wire [6:0]  profile_weight = profile_strobe_second ? {1'b0, profile_fraction} : 7'd64 - {1'b0, profile_fraction};
wire        program_a = (phase == NUMERATOR) | (phase == DENOMINATOR_A) | (phase == DETECT) | adjust_issue;
wire        program_b = (phase == NUMERATOR) | (phase == DENOMINATOR_B);
wire [23:0] byte_a_value = {{16{byte_a[7]}}, byte_a[7:0]};
wire [23:0] byte_b_value = {{16{byte_b[7]}}, byte_b[7:0]};
wire [23:0] cross_value = {{16{operand_b[7]}}, operand_b[7:0]};
wire [23:0] profile_entry = {{12{tpl_rdata[11]}}, tpl_rdata[11:0]};
wire        adjust_shift = (phase == ADJUST) & ~adjust_issue & (shift_left != 5'd0) & (adjust_settle == 2'd0);

// Unit A's operands follow a registered profile flag rather than the read
// strobe, which arrives late from the template bank.
reg         profiling;

wire [23:0] x_a = collecting ? (commit_mode ? byte_a_value : operand_a[23:0]) : (profiling ? profile_entry : coefficient);
wire [23:0] y_a = collecting ? byte_a_value : (profiling ? {17'b0, profile_weight} : work_a);
wire [23:0] x_b = collecting ? (commit_mode ? cross_value : operand_b[23:0]) : coefficient;
wire [23:0] y_b = collecting ? byte_b_value : work_b;

xte_solver_mac u_mac_a (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .x             (x_a),
    .y             (y_a),
    .product_valid (product_a | program_a | profile_strobe),
    .restart       (restart_a | (program_a & program_restart) | (profile_strobe & ~profile_strobe_second)),
    .negate        (program_a & program_negate),
    .shift         (adjust_shift),
    .total         (total_a)
);

xte_solver_mac u_mac_b (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .x             (x_b),
    .y             (y_b),
    .product_valid (product_b | program_b),
    .restart       (restart_b | (program_b & program_restart)),
    .negate        (program_b & program_negate),
    .shift         (1'b0),
    .total         (total_b)
);

// DIVIDER
// The numerator is loaded three cycles after its last product. Reader B's
// numerator waits in unit B until reader A's division is done.
reg  [2:0]  numerator_delay;
reg  [2:0]  denominator_delay;
reg         reader_b;
wire        divide_done;
wire [10:0] quotient;
wire        saturated;
wire        zero;
wire        negative;

always @(posedge core_clk) begin
    if (!rst_n) begin
        numerator_delay <= 3'b0;
        denominator_delay <= 3'b0;
    end
    else begin
        numerator_delay <= {numerator_delay[1:0], (phase == NUMERATOR) & (step == 4'd5)};
        denominator_delay <= {denominator_delay[1:0], ((phase == DENOMINATOR_A) | (phase == DENOMINATOR_B)) & (step == 4'd14)};
    end
end

xte_solver_divider u_divider (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .operand   (reader_b ? total_b : total_a),
    .load      (numerator_delay[2] | (phase == LOAD_B)),
    .start     (denominator_delay[2]),
    .done      (divide_done),
    .quotient  (quotient),
    .saturated (saturated),
    .zero      (zero),
    .negative  (negative)
);

// RATIO TO PROFILE POSITION
wire [11:0] scaled = negative ? 12'd2048 - {1'b0, quotient} : 12'd2048 + {1'b0, quotient};
wire [11:0] position_of_ratio = zero ? 12'd2048 : (saturated ? {12{~negative}} : scaled);

// PROFILE AND ESTIMATE
// off = (P0 x (64 - f) + P1 x f) >>> 6 equals P0 + (((P1 - P0) x f) >>> 6).
// The trim sum is registered before saturation, because the add and the
// saturation together missed the period by 140 ps after placement.
reg  [3:0]  estimate_delay;
reg  [11:0] trim;
reg  [12:0] estimate_sum;
reg  [11:0] estimate_a;
reg  [11:0] estimate_b;
reg  [1:0]  zero_den;
reg  [1:0]  ratio_sat;
reg  [1:0]  est_sat;

wire        estimate_high = ~estimate_sum[12] & estimate_sum[11];
wire        estimate_low = estimate_sum[12] & ~estimate_sum[11];
wire [11:0] estimate = estimate_high ? 12'h7FF : (estimate_low ? 12'h800 : estimate_sum[11:0]);
wire        estimate_ready = estimate_delay[3];

always @(posedge core_clk) begin
    if (!rst_n) begin
        profile_issue <= 2'd0;
        profile_strobe_second <= 1'b0;
        profiling <= 1'b0;
        estimate_delay <= 4'b0;
    end
    else begin
        if (divide_done & solve_active)
            profiling <= 1'b1;
        else if (profile_strobe & profile_strobe_second)
            profiling <= 1'b0;
        if (divide_done & solve_active)
            profile_issue <= 2'd1;
        else if (profile_issue == 2'd1)
            profile_issue <= 2'd2;
        else
            profile_issue <= 2'd0;
        if (profile_strobe)
            profile_strobe_second <= ~profile_strobe_second;
        estimate_delay <= {estimate_delay[2:0], profile_strobe & profile_strobe_second};
    end
end

always @(posedge core_clk) begin
    if (divide_done & solve_active) begin
        profile_position <= position_of_ratio;
        profile_reader <= reader_b;
        trim <= reader_b ? trim_b : trim_a;
        zero_den[reader_b] <= zero;
        ratio_sat[reader_b] <= saturated;
    end
    if (estimate_delay[2])
        estimate_sum <= {total_a[17], total_a[17:6]} + {trim[11], trim};
    if (estimate_ready) begin
        est_sat[profile_reader] <= estimate_high | estimate_low;
        if (profile_reader)
            estimate_b <= estimate;
        else
            estimate_a <= estimate;
    end
end

// ADJUGATE NORMALIZATION
// The first pass ORs the magnitude bits 42:23 of every entry, the second
// recomputes each entry and shifts it by sa before it is held.
reg  [19:0] magnitude;
reg  [2:0]  pair_delay;

wire [19:0] entry_bits = total_a[42:23] ^ {20{total_a[50]}};
reg  [4:0]  adjugate_shift;
integer     bit_index;

always @(*) begin
    adjugate_shift = 5'd0;
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1)
        if (magnitude[bit_index])
            adjugate_shift = bit_index[4:0] + 5'd1;
end

always @(posedge core_clk) begin
    if (!rst_n)
        pair_delay <= 3'b0;
    else
        pair_delay <= {pair_delay[1:0], (phase == DETECT) & step[0]};
end

always @(posedge core_clk) begin
    if (phase == GROUPS)
        magnitude <= 20'b0;
    else if (pair_delay[2])
        magnitude <= magnitude | entry_bits;
end

// SEQUENCER
// An adjugate entry is held in the cycle its shifts are done.
wire adjust_hold = (phase == ADJUST) & ~adjust_issue & (adjust_settle == 2'd0) & (shift_left == 5'd0);

assign held_write = {5'b0, adjust_hold} << adjust_pair;
wire both_own = sol_bank_own & sol_tpl_own;
wire collected = capture_b & (capture_block_b == 2'd2);

always @(posedge core_clk) begin
    if (!rst_n) begin
        phase <= IDLE;
        commit_mode <= 1'b0;
        commit_pending <= 1'b0;
        commit_yield <= 1'b0;
        solve_active <= 1'b0;
        bank_done <= 1'b0;
        template_done <= 1'b0;
        step <= 4'd0;
        group_cycle <= 2'd0;
        group_track <= 2'd0;
        group_offset <= 5'd0;
        reader_b <= 1'b0;
        adjust_issue <= 1'b0;
        adjust_settle <= 2'd0;
        adjust_pair <= 3'd0;
        shift_left <= 5'd0;
        record_valid <= 1'b0;
        templates_uncommitted <= 1'b1;
    end
    else begin

        if (commit_request)
            commit_pending <= 1'b1;

        if (record_taken)
            record_valid <= 1'b0;

        if (template_written)
            templates_uncommitted <= 1'b1;

        if (sol_bank_req & group_second & last_group)
            bank_done <= 1'b1;
        if (profile_issue == 2'd2 & profile_reader)
            template_done <= 1'b1;

        case (phase)
            IDLE: begin
                if (accept) begin
                    phase <= SOLVE_WAIT;
                    commit_yield <= 1'b0;
                    solve_active <= 1'b1;
                    bank_done <= 1'b0;
                    template_done <= 1'b0;
                end
                else if (commit_pending & ~(commit_yield & solve_valid)) begin
                    phase <= COMMIT_WAIT;
                    commit_mode <= 1'b1;
                    commit_yield <= 1'b0;
                    commit_pending <= commit_request;
                end
            end

            SOLVE_WAIT: begin
                if (both_own)
                    phase <= GROUPS;
            end

            COMMIT_WAIT: begin
                if (sol_tpl_own)
                    phase <= GROUPS;
            end

            GROUPS: begin
                group_cycle <= group_cycle + 2'd1;
                if (group_cycle == 2'd3) begin
                    group_offset <= (group_offset == LAST_OFFSET[4:0]) ? 5'd0 : group_offset + 5'd1;
                    if (group_offset == LAST_OFFSET[4:0])
                        group_track <= next_track;
                    if (last_group)
                        phase <= COLLECT;
                end
            end

            COLLECT: begin
                step <= 4'd0;
                if (collected)
                    phase <= commit_mode ? DETECT : NORMALIZE;
            end

            NORMALIZE: begin
                if (&fits)
                    phase <= NUMERATOR;
            end

            NUMERATOR: begin
                step <= step + 4'd1;
                if (step == 4'd5)
                    phase <= DENOMINATOR_A;
            end

            DENOMINATOR_A: begin
                step <= step + 4'd1;
                if (step == 4'd14)
                    phase <= DIVIDE_A;
            end

            DIVIDE_A: begin
                step <= 4'd6;
                if (divide_done) begin
                    phase <= LOAD_B;
                    reader_b <= 1'b1;
                end
            end

            LOAD_B: begin
                phase <= DENOMINATOR_B;
            end

            DENOMINATOR_B: begin
                step <= step + 4'd1;
                if (step == 4'd14)
                    phase <= DIVIDE_B;
            end

            DIVIDE_B: begin
                if (divide_done)
                    phase <= FINISH;
            end

            FINISH: begin
                if (estimate_ready & profile_reader) begin
                    phase <= IDLE;
                    solve_active <= 1'b0;
                    reader_b <= 1'b0;
                    record_valid <= 1'b1;
                end
            end

            DETECT: begin
                step <= step + 4'd1;
                if (step == 4'd11) begin
                    phase <= ADJUST;
                    step <= 4'd0;
                    adjust_issue <= 1'b1;
                    adjust_pair <= 3'd0;
                end
            end

            default: begin
                // ADJUST: issue two products, let them settle, shift, hold
                if (adjust_issue) begin
                    step <= step + 4'd1;
                    adjust_issue <= ~step[0];
                    adjust_settle <= {step[0], 1'b0};
                end
                else if (adjust_settle != 2'd0) begin
                    adjust_settle <= adjust_settle - 2'd1;
                    if (adjust_settle == 2'd1)
                        shift_left <= adjugate_shift;
                end
                else if (shift_left != 5'd0) begin
                    shift_left <= shift_left - 5'd1;
                end
                else begin
                    adjust_pair <= adjust_pair + 3'd1;
                    if (adjust_pair == 3'd5) begin
                        phase <= IDLE;
                        commit_mode <= 1'b0;
                        commit_yield <= solve_valid;
                        templates_uncommitted <= template_written;
                    end
                    else
                        adjust_issue <= 1'b1;
                end
            end
        endcase
    end
end

// RECORD
assign record_word0 = {4'hC, 4'd2, 3'b0, sector_context, sector_sequence};
assign record_word1 = {{4{estimate_a[11]}}, estimate_a, {4{estimate_b[11]}}, estimate_b};
assign record_word2 = {23'b0, est_sat[1], est_sat[0], ratio_sat[1], ratio_sat[0], zero_den[1], zero_den[0], sector_first, uncommitted, sector_overlong};

endmodule
