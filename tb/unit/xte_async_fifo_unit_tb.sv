module xte_async_fifo_unit_tb;

parameter WORDS = 20000;

localparam WIDTH = 33;

int errors = 0;

// CLOCKS
logic fast_clk = 1'b0;
logic slow_clk = 1'b0;

initial begin
    #0.3;
    forever
        #0.4444 fast_clk = ~fast_clk;
end

initial begin
    #1.1;
    forever
        #1.25 slow_clk = ~slow_clk;
end

// One FIFO in each direction between the two clocks, as in the packet port
logic [1:0]       write_enable = '0;
logic [WIDTH-1:0] write_data [2];
logic [5:0]       write_free [2];
logic [1:0]       write_drained;
logic [1:0]       read_enable = '0;
logic [WIDTH-1:0] read_data [2];
logic [1:0]       read_empty;
logic [1:0]       read_idle;
logic [1:0]       clear = 2'b11;

xte_async_fifo #(
    .WIDTH (WIDTH)
) dut_up (
    .scan_en       (1'b0),
    .write_clk     (fast_clk),
    .write_clear   (clear[0]),
    .write_enable  (write_enable[0]),
    .write_data    (write_data[0]),
    .write_free    (write_free[0]),
    .write_drained (write_drained[0]),
    .read_clk      (slow_clk),
    .read_clear    (clear[0]),
    .read_enable   (read_enable[0]),
    .read_data     (read_data[0]),
    .read_empty    (read_empty[0]),
    .read_idle     (read_idle[0])
);

xte_async_fifo #(
    .WIDTH (WIDTH)
) dut_down (
    .scan_en       (1'b0),
    .write_clk     (slow_clk),
    .write_clear   (clear[1]),
    .write_enable  (write_enable[1]),
    .write_data    (write_data[1]),
    .write_free    (write_free[1]),
    .write_drained (write_drained[1]),
    .read_clk      (fast_clk),
    .read_clear    (clear[1]),
    .read_enable   (read_enable[1]),
    .read_data     (read_data[1]),
    .read_empty    (read_empty[1]),
    .read_idle     (read_idle[1])
);

// Busy percentages change in phases so both full and empty conditions occur often
int write_busy [2];
int read_busy [2];

// SCOREBOARD
int written [2] = '{0, 0};
int published [2] = '{0, 0};
int read_count [2] = '{0, 0};
int full_cycles [2] = '{0, 0};
int long_packets [2] = '{0, 0};

// Bit 32 marks the last word of a packet
logic [WIDTH-1:0] written_words [2][WORDS];
bit               released_with_start [2][WORDS];  // written before its packet was released
real              released_at [2][WORDS];

// A released word must be readable within one write and three read cycles
localparam real REACH [2] = '{0.8888 + 3 * 2.5, 2.5 + 3 * 0.8888};

function automatic logic [31:0] word_value(int fifo, int index);
    return 32'(index * 32'h9E3779B1 + fifo);
endfunction

// A packet is released to the reader by its last word, and one longer than 16 words by its 16th word and
// every word after, so the reader must never see past a release
task automatic writer(int fifo);
    int packet_left = 0;
    int packet_words = 0;
    int packet_first = 0;
    bit released = 1'b0;
    bit release_now;
    bit last;
    forever begin
        if (fifo == 0)
            @(posedge fast_clk);
        else
            @(posedge slow_clk);
        #0.05;
        write_enable[fifo] = 1'b0;
        if (write_free[fifo] == 0)
            full_cycles[fifo]++;
        if (written[fifo] < WORDS && write_free[fifo] != 0 && $urandom_range(99) < write_busy[fifo]) begin
            if (packet_left == 0) begin
                packet_left = ($urandom_range(19) == 0) ? $urandom_range(17, 24) : $urandom_range(1, 16);
                long_packets[fifo] += (packet_left > 16);
                packet_words = 0;
                packet_first = written[fifo];
                released = 1'b0;
            end
            packet_left--;
            packet_words++;
            if (write_free[fifo] > 32) begin
                $display("ERROR fifo %0d free count %0d above depth", fifo, write_free[fifo]);
                errors++;
            end
            last = (packet_left == 0) || (written[fifo] == WORDS - 1);
            if (last)
                packet_left = 0;
            write_enable[fifo] = 1'b1;
            write_data[fifo] = {last, word_value(fifo, written[fifo])};
            written_words[fifo][written[fifo]] = write_data[fifo];
            release_now = last || (packet_words >= 16);
            if (release_now && !released)
                for (int index = packet_first; index <= written[fifo]; index++)
                    released_with_start[fifo][index] = 1'b1;
            released = released || release_now;
            written[fifo]++;
            if (release_now) begin
                for (int index = published[fifo]; index < written[fifo]; index++)
                    released_at[fifo][index] = $realtime;
                published[fifo] = written[fifo];
            end
        end
    end
endtask

// Words released with their packet must all be readable once the packet has started
task automatic reader(int fifo);
    bit in_packet = 1'b0;
    forever begin
        if (fifo == 0)
            @(posedge slow_clk);
        else
            @(posedge fast_clk);
        #0.05;
        read_enable[fifo] = 1'b0;
        if (in_packet && read_empty[fifo] && released_with_start[fifo][read_count[fifo]]) begin
            $display("ERROR fifo %0d word %0d of a started packet not readable", fifo, read_count[fifo]);
            errors++;
        end
        if (read_empty[fifo] && read_count[fifo] < published[fifo] && $realtime - released_at[fifo][read_count[fifo]] > REACH[fifo]) begin
            if (errors < 10)
                $display("ERROR fifo %0d word %0d released at %0.1f ns still not readable", fifo, read_count[fifo], released_at[fifo][read_count[fifo]]);
            errors++;
        end
        if (!read_empty[fifo] && $urandom_range(99) < read_busy[fifo]) begin
            if (read_count[fifo] >= published[fifo]) begin
                $display("ERROR fifo %0d read word %0d before it was published (%0d)", fifo, read_count[fifo], published[fifo]);
                errors++;
            end
            if (read_data[fifo] !== written_words[fifo][read_count[fifo]]) begin
                if (errors < 10)
                    $display("ERROR fifo %0d word %0d read %h expected %h", fifo, read_count[fifo], read_data[fifo], written_words[fifo][read_count[fifo]]);
                errors++;
            end
            in_packet = !read_data[fifo][32];
            read_enable[fifo] = 1'b1;
            read_count[fifo]++;
        end
    end
endtask

initial begin
    repeat (6)
        @(posedge slow_clk);
    #0.05;
    clear = 2'b00;
    write_busy = '{70, 70};
    read_busy = '{70, 70};
    fork
        writer(0);
        reader(0);
        writer(1);
        reader(1);
    join_none
end

initial
    forever begin
        @(posedge slow_clk);
        if ($urandom_range(63) == 0) begin
            write_busy[0] = $urandom_range(5, 100);
            read_busy[0] = $urandom_range(5, 100);
            write_busy[1] = $urandom_range(5, 100);
            read_busy[1] = $urandom_range(5, 100);
        end
    end

// CROSSING CHECKS
// Every value entering a synchronizer differs in at most one bit from the value one source cycle before,
// so a sample taken while it changes is either of two neighbouring counts. Values are seen here before
// each source edge.
int gray_steps = 0;

task automatic check_gray(string name, logic [5:0] previous, logic [5:0] current);
    if ($countones(previous ^ current) > 1) begin
        if (errors < 10)
            $display("ERROR %0.1f ns: %s steps from %b to %b in one cycle", $realtime, name, previous, current);
        errors++;
    end
    if (previous != current)
        gray_steps++;
endtask

logic [5:0] up_write_gray = '0;
logic [5:0] up_read_gray = '0;
logic [5:0] down_write_gray = '0;
logic [5:0] down_read_gray = '0;

always @(posedge fast_clk) begin
    if (!clear[0]) begin
        check_gray("up write pointer", up_write_gray, dut_up.u_write_pointer_sync.data_in);
        check_gray("down read pointer", down_read_gray, dut_down.u_read_pointer_sync.data_in);
    end
    up_write_gray = dut_up.u_write_pointer_sync.data_in;
    down_read_gray = dut_down.u_read_pointer_sync.data_in;
end

always @(posedge slow_clk) begin
    if (!clear[1]) begin
        check_gray("down write pointer", down_write_gray, dut_down.u_write_pointer_sync.data_in);
        check_gray("up read pointer", up_read_gray, dut_up.u_read_pointer_sync.data_in);
    end
    down_write_gray = dut_down.u_write_pointer_sync.data_in;
    up_read_gray = dut_up.u_read_pointer_sync.data_in;
end

initial begin
    fork
        begin
            wait (read_count[0] == WORDS && read_count[1] == WORDS);
            repeat (10)
                @(posedge slow_clk);
            if (!read_empty[0] || !read_empty[1] || !read_idle[0] || !read_idle[1] || !write_drained[0] || !write_drained[1]) begin
                $display("ERROR FIFO not empty at the end: empty %b idle %b drained %b", read_empty, read_idle, write_drained);
                errors++;
            end
            if (write_free[0] != 32 || write_free[1] != 32) begin
                $display("ERROR free count %0d %0d at the end", write_free[0], write_free[1]);
                errors++;
            end
        end
        begin
            #(WORDS * 12.0);
            $display("ERROR timeout: read %0d %0d of %0d", read_count[0], read_count[1], WORDS);
            errors++;
        end
    join_any
    $display("fifo: %0d and %0d words through, %0d and %0d long packets, %0d and %0d write cycles full, %0d Gray steps checked, %0d errors",
             read_count[0], read_count[1], long_packets[0], long_packets[1], full_cycles[0], full_cycles[1], gray_steps, errors);
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL");
    $finish;
end

endmodule
