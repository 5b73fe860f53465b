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

fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
);

// READ DATA REGISTER
// Loaded every cycle, because callers take the data only in their rvalid cycle
// and an enable would cost a multiplexer on every bit.
always @(posedge clk)
    read_register <= macro_data;

assign read_data = read_register;

endmodule
