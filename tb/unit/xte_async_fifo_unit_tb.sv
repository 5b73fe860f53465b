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
logic [1:0]       write_publish = '0;
logic [WIDTH-1:0] write_data [2];
logic [5:0]       write_free [2];
logic [1:0]       write_drained;
logic [1:0]       read_enable = '0;
logic [WIDTH-1:0] read_data [2];
logic [1:0]       read_empty;
logic [1:0]       clear = 2'b11;

xte_async_fifo #(
    .WIDTH (WIDTH)
) dut_up (
    .scan_en       (1'b0),
    .write_clk     (fast_clk),
    .write_clear   (clear[0]),
    .write_enable  (write_enable[0]),
    .write_publish (write_publish[0]),
    .write_data    (write_data[0]),
    .write_free    (write_free[0]),
    .write_drained (write_drained[0]),
    .read_clk      (slow_clk),
    .read_clear    (clear[0]),
    .read_enable   (read_enable[0]),
    .read_data     (read_data[0]),
    .read_empty    (read_empty[0])
);

xte_async_fifo #(
    .WIDTH (WIDTH)
) dut_down (
    .scan_en       (1'b0),
    .write_clk     (slow_clk),
    .write_clear   (clear[1]),
    .write_enable  (write_enable[1]),
    .write_publish (write_publish[1]),
    .write_data    (write_data[1]),
    .write_free    (write_free[1]),
    .write_drained (write_drained[1]),
    .read_clk      (fast_clk),
    .read_clear    (clear[1]),
    .read_enable   (read_enable[1]),
    .read_data     (read_data[1]),
    .read_empty    (read_empty[1])
);

// Busy percentages change in phases so both full and empty conditions occur often
int write_busy [2];
int read_busy [2];

// SCOREBOARD
int written [2] = '{0, 0};
int published [2] = '{0, 0};
int read_count [2] = '{0, 0};
int full_cycles [2] = '{0, 0};

function automatic logic [WIDTH-1:0] word_value(int fifo, int index);
    return {index[0] ^ index[3], 32'(index * 32'h9E3779B1 + fifo)};
endfunction

// Writers publish at random packet ends, so the reader must never see past a publish
task automatic writer(int fifo);
    int packet_left = 0;
    forever begin
        if (fifo == 0)
            @(posedge fast_clk);
        else
            @(posedge slow_clk);
        #0.05;
        write_enable[fifo] = 1'b0;
        write_publish[fifo] = 1'b0;
        if (write_free[fifo] == 0)
            full_cycles[fifo]++;
        if (written[fifo] < WORDS && write_free[fifo] != 0 && $urandom_range(99) < write_busy[fifo]) begin
            if (packet_left == 0)
                packet_left = $urandom_range(1, 16);
            packet_left--;
            if (write_free[fifo] > 32) begin
                $display("ERROR fifo %0d free count %0d above depth", fifo, write_free[fifo]);
                errors++;
            end
            write_enable[fifo] = 1'b1;
            write_data[fifo] = word_value(fifo, written[fifo]);
            write_publish[fifo] = (packet_left == 0) || (written[fifo] == WORDS - 1);
            written[fifo]++;
            if (write_publish[fifo])
                published[fifo] = written[fifo];
        end
    end
endtask

task automatic reader(int fifo);
    forever begin
        if (fifo == 0)
            @(posedge slow_clk);
        else
            @(posedge fast_clk);
        #0.05;
        read_enable[fifo] = 1'b0;
        if (!read_empty[fifo] && $urandom_range(99) < read_busy[fifo]) begin
            if (read_count[fifo] >= published[fifo]) begin
                $display("ERROR fifo %0d read word %0d before it was published (%0d)", fifo, read_count[fifo], published[fifo]);
                errors++;
            end
            if (read_data[fifo] !== word_value(fifo, read_count[fifo])) begin
                if (errors < 10)
                    $display("ERROR fifo %0d word %0d read %h expected %h", fifo, read_count[fifo], read_data[fifo], word_value(fifo, read_count[fifo]));
                errors++;
            end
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

initial begin
    fork
        begin
            wait (read_count[0] == WORDS && read_count[1] == WORDS);
            repeat (10)
                @(posedge slow_clk);
            if (!read_empty[0] || !read_empty[1] || !write_drained[0] || !write_drained[1]) begin
                $display("ERROR FIFO not empty at the end: empty %b drained %b", read_empty, write_drained);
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
    $display("fifo: %0d and %0d words through, %0d and %0d write cycles full, %0d errors", read_count[0], read_count[1], full_cycles[0], full_cycles[1], errors);
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL");
    $finish;
end

endmodule
