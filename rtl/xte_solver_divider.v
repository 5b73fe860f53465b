// Radix-2 divider for the weight ratio, one quotient bit per cycle.
module xte_solver_divider (
    input             core_clk,
    input             rst_n,
    input             scan_en,

    input      [50:0] operand,         // numerator at load, denominator from start to done
    input             load,
    input             start,

    output reg        done,
    output reg [10:0] quotient,        // floor(abs(num) * 2048 / abs(den))
    output reg        saturated,       // abs(num) >= abs(den)
    output reg        zero,            // den = 0
    output reg        negative         // num and den of opposite signs
);

// REMAINDER
// Non-restoring division of abs(num) by abs(den). The remainder is kept
// signed, and its sign picks whether abs(den) is taken off or added back.
// The quotient bits equal those of restoring division.
reg  [51:0] remainder;
reg         numerator_negative;
reg         running;
reg         first_step;
reg  [3:0]  step;

wire        denominator_negative = operand[50];
wire [51:0] divisor = {operand[50], operand};
wire        remainder_negative = remainder[51];
wire        invert = load ? operand[50] : (first_step ? ~denominator_negative : ~(remainder_negative ^ denominator_negative));
wire [51:0] addend = load ? 52'b0 : (first_step ? remainder : {remainder[50:0], 1'b0});
wire [51:0] result = addend + (divisor ^ {52{invert}}) + {51'b0, invert};
wire        remainder_clk;

xte_clock_gate u_remainder_gate (
    .clk         (core_clk),
    .enable      (load | first_step | running),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
);

always @(posedge remainder_clk)
    remainder <= result;

// CONTROL
// Step 1 tests the first difference for saturation, steps 2 to 12 each
// take the quotient bit of the step before.
wire denominator_zero = ~|operand;
wire finish_early = running & (step == 4'd1) & (denominator_zero | ~remainder_negative);
wire finish = running & ((step == 4'd12) | finish_early);

always @(posedge core_clk) begin
    if (!rst_n) begin
        running <= 1'b0;
        first_step <= 1'b0;
        step <= 4'd0;
        done <= 1'b0;
    end
    else begin
        first_step <= start;
        done <= finish;
        if (first_step) begin
            running <= 1'b1;
            step <= 4'd1;
        end
        else if (finish) begin
            running <= 1'b0;
        end
        else if (running) begin
            step <= step + 4'd1;
        end
    end
end

always @(posedge remainder_clk) begin
    if (load)
        numerator_negative <= operand[50];
end

// QUOTIENT AND FLAGS
always @(posedge remainder_clk) begin
    if (running) begin
        quotient <= {quotient[9:0], ~remainder_negative};
        saturated <= (step == 4'd1) & ~denominator_zero & ~remainder_negative;
        zero <= denominator_zero;
        negative <= numerator_negative ^ denominator_negative;
    end
end

endmodule
