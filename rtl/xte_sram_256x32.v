// Template and profile SRAM with registered read data.
module xte_sram_256x32 (
    input          clk,
    input          enable,
    input          write,
    input  [7:0]   address,
    input  [31:0]  write_data,
    output [31:0]  read_data
);

wire [31:0]  macro_data;
reg  [31:0]  read_register;
reg          read_issued;

fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
);

// READ DATA REGISTER
// Held between reads, because callers may take a word over several cycles.
always @(posedge clk)
    read_issued <= enable & ~write;

always @(posedge clk) begin
    if (read_issued)
        read_register <= macro_data;
end

assign read_data = read_register;

endmodule
