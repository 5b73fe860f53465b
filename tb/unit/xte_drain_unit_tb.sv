module xte_drain_unit_tb;

parameter TILE_LAGS = 4;
parameter SEED = 1;
parameter CYCLES = 200000;

localparam WORDS = 4 * TILE_LAGS;
localparam SLOTS = 64 / WORDS;
localparam MIN_GAP = WORDS + 14;

// DUT
logic                  core_clk = 1'b0;
logic                  rst_n = 1'b0;
logic                  scan_en = 1'b0;
logic                  sector_end = 1'b0;
logic [4:0]            sector_ctx = '0;
logic [2:0]            sector_shift = '0;
logic                  sector_overlong = 1'b0;
logic [255:0]          tile_drain_data;
logic [7:0]            tile_drain_shift;
logic                  avg_snap_req = 1'b0;
logic [5:0]            avg_snap_addr = '0;
logic                  avg_snap_gnt;
logic                  avg_snap_rvalid;
logic                  pkt_snap_req = 1'b0;
logic [5:0]            pkt_snap_addr = '0;
logic                  pkt_snap_gnt;
logic                  pkt_snap_rvalid;
logic [255:0]          snap_rdata;
logic                  slot_ready;
logic [2:0]            slot_index;
logic [4:0]            slot_ctx;
logic [2:0]            slot_shift;
logic                  slot_overlong;
logic [15:0]           slot_seq;
logic                  slot_release = 1'b0;
logic [32*SLOTS-1:0]   slot_descriptor;
logic [15:0]           count_dropped;
logic [15:0]           next_sequence;

xte_drain #(
    .TILE_LAGS (TILE_LAGS)
) dut (.*);

always #5 core_clk = ~core_clk;

int cycle = 0;
int errors = 0;

task automatic fail(string what);
    errors++;
    if (errors <= 10)
        $display("ERROR in cycle %0d: %s", cycle, what);
endtask

// TILE STAND-INS
// Tile k sees the end word k cycles after tile 0 and shows word 0 four cycles
// after that. The chain shifts at the end of a cycle with drain_shift high.
logic [31:0] sector_data [0:WORDS-1][0:7];
logic [31:0] chain [0:7][0:WORDS-1];
logic [15:0] end_history = '0;

always @(posedge core_clk) begin
    end_history <= {end_history[14:0], sector_end};
    for (int k = 0; k < 8; k++) begin
        if (end_history[k+2]) begin
            if (tile_drain_shift[k])
                fail($sformatf("tile %0d shifts while it captures", k));
            for (int w = 0; w < WORDS; w++)
                chain[k][w] <= sector_data[w][k];
        end
        else if (tile_drain_shift[k]) begin
            for (int w = 0; w < WORDS - 1; w++)
                chain[k][w] <= chain[k][w+1];
            chain[k][WORDS-1] <= '0;
        end
    end
end

always_comb
    for (int k = 0; k < 8; k++)
        tile_drain_data[32*k +: 32] = chain[k][0];

// REFERENCE RING
logic [255:0] memory [0:63];
logic [24:0]  model_fields [0:SLOTS-1];
logic         model_full [0:SLOTS-1];
int           full_from [0:SLOTS-1];
int           model_fill = 0;
int           model_head = 0;
int           model_sequence = 0;
int           model_dropped = 0;
int           refuse_until = -1;
int           accepted = 0;

// EXPECTED READS
typedef struct {
    int           due;
    logic         from_avg;
    logic [255:0] data;
} read_t;

read_t pending [$];

// STIMULUS STATE
int           next_end = 40;
logic         next_sector_end = 1'b0;
logic [4:0]   next_ctx;
logic [2:0]   next_shift;
logic         next_overlong;
logic         next_avg_req = 1'b0;
logic [5:0]   next_avg_addr = '0;
logic         next_pkt_req = 1'b0;
logic [5:0]   next_pkt_addr = '0;
logic         next_release = 1'b0;
int           avg_state = 0;        // 0 idle, 1 reading, 2 waiting for data, 3 holding
int           avg_word = 0;
int           avg_slot = 0;
int           avg_returned = 0;
int           avg_hold = 0;
int           avg_reads = 0;
int           pkt_reads = 0;
int           refused = 0;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    sector_end <= next_sector_end;
    sector_ctx <= next_ctx;
    sector_shift <= next_shift;
    sector_overlong <= next_overlong;
    avg_snap_req <= next_avg_req;
    avg_snap_addr <= next_avg_addr;
    pkt_snap_req <= next_pkt_req;
    pkt_snap_addr <= next_pkt_addr;
    slot_release <= next_release;
end

function automatic logic full_now(int s);
    return model_full[s] && cycle >= full_from[s];
endfunction

always @(negedge core_clk) begin
    if (rst_n) begin
        logic refuse;
        logic expect_avg_gnt;
        logic expect_pkt_gnt;
        logic avg_valid_due;
        logic pkt_valid_due;
        logic [255:0] due_data;

        // grants
        refuse = sector_end || cycle <= refuse_until;
        expect_avg_gnt = avg_snap_req && !refuse;
        expect_pkt_gnt = pkt_snap_req && !avg_snap_req && !refuse;
        if (avg_snap_gnt !== expect_avg_gnt || pkt_snap_gnt !== expect_pkt_gnt)
            fail($sformatf("grants %b %b expected %b %b", avg_snap_gnt, pkt_snap_gnt, expect_avg_gnt, expect_pkt_gnt));
        if ((avg_snap_req || pkt_snap_req) && refuse)
            refused++;
        if (avg_snap_gnt)
            pending.push_back('{cycle + 3, 1'b1, memory[avg_snap_addr]});
        if (pkt_snap_gnt)
            pending.push_back('{cycle + 3, 1'b0, memory[pkt_snap_addr]});

        // read data
        avg_valid_due = 1'b0;
        pkt_valid_due = 1'b0;
        due_data = 'x;
        while (pending.size() > 0 && pending[0].due == cycle) begin
            if (pending[0].from_avg)
                avg_valid_due = 1'b1;
            else
                pkt_valid_due = 1'b1;
            due_data = pending[0].data;
            void'(pending.pop_front());
        end
        if (avg_snap_rvalid !== avg_valid_due || pkt_snap_rvalid !== pkt_valid_due)
            fail($sformatf("rvalid %b %b expected %b %b", avg_snap_rvalid, pkt_snap_rvalid, avg_valid_due, pkt_valid_due));
        else if ((avg_valid_due || pkt_valid_due) && snap_rdata !== due_data)
            fail($sformatf("read data %h expected %h", snap_rdata, due_data));
        if (avg_valid_due)
            avg_returned++;
        if (avg_valid_due)
            avg_reads++;
        if (pkt_valid_due)
            pkt_reads++;

        // descriptors and head
        for (int s = 0; s < SLOTS; s++) begin
            logic [31:0] expect_descriptor;
            expect_descriptor = {model_fields[s][24:9], 6'b0, full_now(s), model_fields[s][8:0]};
            if (slot_descriptor[32*s +: 32] !== expect_descriptor)
                fail($sformatf("slot %0d descriptor %h expected %h", s, slot_descriptor[32*s +: 32], expect_descriptor));
        end
        if (slot_ready !== full_now(model_head) || slot_index !== 3'(model_head))
            fail($sformatf("head %b %0d expected %b %0d", slot_ready, slot_index, full_now(model_head), model_head));
        if ({slot_seq, slot_overlong, slot_shift, slot_ctx} !== model_fields[model_head])
            fail("head fields");
        if (count_dropped !== 16'(model_dropped) || next_sequence !== 16'(model_sequence))
            fail($sformatf("dropped %0d sequence %0d expected %0d %0d", count_dropped, next_sequence, model_dropped, model_sequence));

        // state after this cycle
        if (sector_end) begin
            if (full_now(model_fill)) begin
                model_dropped++;
            end
            else begin
                model_fields[model_fill] = {16'(model_sequence), sector_overlong, sector_shift, sector_ctx};
                model_full[model_fill] = 1'b1;
                full_from[model_fill] = cycle + WORDS + 12;
                for (int w = 0; w < WORDS; w++)
                    for (int k = 0; k < 8; k++)
                        memory[model_fill * WORDS + w][32*k +: 32] = sector_data[w][k];
                refuse_until = cycle + WORDS + 11;
                model_fill = (model_fill + 1) % SLOTS;
                accepted++;
            end
            model_sequence++;
        end
        if (slot_release) begin
            model_full[model_head] = 1'b0;
            model_head = (model_head + 1) % SLOTS;
        end

        // next sector end
        next_sector_end = (cycle + 1 == next_end);
        if (next_sector_end) begin
            next_ctx = 5'($urandom);
            next_shift = 3'($urandom);
            next_overlong = 1'($urandom);
            for (int w = 0; w < WORDS; w++)
                for (int k = 0; k < 8; k++)
                    sector_data[w][k] = $urandom;
            next_end = cycle + 1 + MIN_GAP + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 400) : $urandom_range(0, 20));
        end

        // averaging stand-in, which reads a slot and then releases it
        next_release = 1'b0;
        case (avg_state)
            0: if (slot_ready && !slot_release && $urandom_range(0, 3) == 0) begin
                avg_state = 1;
                avg_slot = int'(slot_index);
                avg_word = 0;
                avg_returned = 0;
            end
            1: begin
                if (avg_snap_gnt)
                    avg_word++;
                if (avg_word == WORDS)
                    avg_state = 2;
            end
            2: if (avg_returned == WORDS) begin
                avg_state = 3;
                avg_hold = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 1500) : $urandom_range(0, 10);
            end
            default: if (avg_hold == 0) begin
                next_release = 1'b1;
                avg_state = 0;
            end
            else
                avg_hold--;
        endcase
        if (avg_state == 1) begin
            next_avg_req = (avg_snap_req && !avg_snap_gnt) || $urandom_range(0, 2) != 0;
            next_avg_addr = 6'(avg_slot * WORDS + avg_word);
        end
        else
            next_avg_req = 1'b0;

        // packet stand-in, reading anywhere
        if (!pkt_snap_req || pkt_snap_gnt) begin
            next_pkt_req = $urandom_range(0, 2) == 0;
            next_pkt_addr = 6'($urandom);
        end
    end
end

initial begin
    void'($urandom(SEED));
    for (int a = 0; a < 64; a++)
        memory[a] = 'x;
    for (int s = 0; s < SLOTS; s++) begin
        model_fields[s] = '0;
        model_full[s] = 1'b0;
        full_from[s] = 0;
    end
    repeat (6) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge core_clk);
    $display("TILE_LAGS %0d: %0d sectors accepted, %0d dropped, %0d averaging and %0d packet reads, %0d refused requests",
             TILE_LAGS, accepted, model_dropped, avg_reads, pkt_reads, refused);
    if (accepted < 100 || model_dropped < 10 || pkt_reads < 1000 || refused < 100)
        fail("too little traffic");
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule
