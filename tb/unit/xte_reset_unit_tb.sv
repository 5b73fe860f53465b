module xte_reset_unit_tb;

logic clk = 1'b0;
logic reset_in_n = 1'b0;
logic reset_out_n;
logic [3:0] history = '0;
int   errors = 0;
int   changes = 0;

xte_reset dut (.*);

always #5 clk = ~clk;

// The output follows the input sampled four rising edges earlier.
always @(posedge clk)
    history <= {history[2:0], reset_in_n};

always @(negedge clk) begin
    if ($time > 100 && reset_out_n !== history[3]) begin
        errors++;
        $display("ERROR at %0t: reset_out_n %b expected %b", $time, reset_out_n, history[3]);
    end
    if (history[3] != history[2])
        changes++;
end

initial begin
    repeat (2000) begin
        #($urandom_range(1, 60));
        reset_in_n = ~reset_in_n;
    end
    if (changes < 500)
        errors++;
    if (errors == 0)
        $display("UNIT PASS");
    else
        $display("UNIT FAIL (%0d errors)", errors);
    $finish;
end

endmodule
