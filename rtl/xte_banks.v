// Running banks, template bank and their ownership tokens.
module xte_banks (
    input          core_clk,
    input          rst_n,
    input          scan_en,

    input          avg_bank_claim,
    input          sol_bank_claim,
    input          pkt_bank_claim,
    output reg     avg_bank_own,
    output reg     sol_bank_own,
    output reg     pkt_bank_own,
    input          sol_tpl_claim,
    input          pkt_tpl_claim,
    output reg     sol_tpl_own,
    output reg     pkt_tpl_own,

    input          avg_bank_req,
    input          avg_bank_we,
    input  [1:0]   avg_bank_select,
    input  [7:0]   avg_bank_addr,
    input  [127:0] avg_bank_wdata,
    output         avg_bank_rvalid,
    input          sol_bank_req,
    input  [1:0]   sol_bank_select,
    input  [7:0]   sol_bank_addr,
    output         sol_bank_rvalid,
    input          pkt_bank_req,
    input          pkt_bank_we,
    input  [1:0]   pkt_bank_select,
    input  [7:0]   pkt_bank_addr,
    input  [127:0] pkt_bank_wdata,
    output         pkt_bank_rvalid,
    output [127:0] bank_rdata,

    input          sol_tpl_req,
    input  [7:0]   sol_tpl_addr,
    output         sol_tpl_rvalid,
    input          pkt_tpl_req,
    input          pkt_tpl_we,
    input  [7:0]   pkt_tpl_addr,
    input  [31:0]  pkt_tpl_wdata,
    output         pkt_tpl_rvalid,
    output [31:0]  tpl_rdata
);

genvar bank;

// BANK TOKEN
// The owner keeps the token while its claim is high. A free token goes to
// averaging, then the solver, then the packet core.
wire bank_kept = (avg_bank_own & avg_bank_claim) | (sol_bank_own & sol_bank_claim) | (pkt_bank_own & pkt_bank_claim);

always @(posedge core_clk) begin
    if (!rst_n) begin
        avg_bank_own <= 1'b0;
        sol_bank_own <= 1'b0;
        pkt_bank_own <= 1'b0;
    end
    else if (!bank_kept) begin
        avg_bank_own <= avg_bank_claim;
        sol_bank_own <= ~avg_bank_claim & sol_bank_claim;
        pkt_bank_own <= ~avg_bank_claim & ~sol_bank_claim & pkt_bank_claim;
    end
end

// TEMPLATE TOKEN
wire tpl_kept = (sol_tpl_own & sol_tpl_claim) | (pkt_tpl_own & pkt_tpl_claim);

always @(posedge core_clk) begin
    if (!rst_n) begin
        sol_tpl_own <= 1'b0;
        pkt_tpl_own <= 1'b0;
    end
    else if (!tpl_kept) begin
        sol_tpl_own <= sol_tpl_claim;
        pkt_tpl_own <= ~sol_tpl_claim & pkt_tpl_claim;
    end
end

// BANK REQUEST REGISTER
wire avg_bank_access = avg_bank_own & avg_bank_req;
wire sol_bank_access = sol_bank_own & sol_bank_req;
wire pkt_bank_access = pkt_bank_own & pkt_bank_req;
wire bank_access = avg_bank_access | sol_bank_access | pkt_bank_access;

reg         bank_valid;
reg         bank_write;
reg  [2:0]  bank_client;      // one-hot avg, sol, pkt
reg  [1:0]  bank_select;
reg  [7:0]  bank_address;
reg  [127:0] bank_write_data;
wire        bank_request_clk;

always @(posedge core_clk) begin
    if (!rst_n) begin
        bank_valid <= 1'b0;
        bank_write <= 1'b0;
        bank_client <= 3'b0;
    end
    else begin
        bank_valid <= bank_access;
        bank_write <= (avg_bank_access & avg_bank_we) | (pkt_bank_access & pkt_bank_we);
        bank_client <= {pkt_bank_access, sol_bank_access, avg_bank_access};
    end
end

xte_clock_gate u_bank_request_gate (
    .clk         (core_clk),
    .enable      (bank_access),
    .test_enable (scan_en),
    .gated_clk   (bank_request_clk)
);

always @(posedge bank_request_clk) begin
    bank_select <= ({2{avg_bank_access}} & avg_bank_select) | ({2{sol_bank_access}} & sol_bank_select) | ({2{pkt_bank_access}} & pkt_bank_select);
    bank_address <= ({8{avg_bank_access}} & avg_bank_addr) | ({8{sol_bank_access}} & sol_bank_addr) | ({8{pkt_bank_access}} & pkt_bank_addr);
    bank_write_data <= avg_bank_access ? avg_bank_wdata : pkt_bank_wdata;
end

// RUNNING BANKS
wire [4*128-1:0] bank_read_data;

generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : running
        xte_sram_256x128 u_sram (
            .clk        (core_clk),
            .enable     (bank_valid & (bank_select == bank)),
            .write      (bank_write),
            .address    (bank_address),
            .write_data (bank_write_data),
            .read_data  (bank_read_data[128*bank +: 128])
        );
    end
endgenerate

// BANK READ RETURN
// A read reaches the SRAM one cycle after its request register and its data
// leaves the wrapper register two cycles later.
reg [2:0] bank_read_macro;
reg [2:0] bank_read_return;
reg [1:0] bank_select_macro;

always @(posedge core_clk) begin
    if (!rst_n) begin
        bank_read_macro <= 3'b0;
        bank_read_return <= 3'b0;
    end
    else begin
        bank_read_macro <= bank_client & {3{bank_valid & ~bank_write}};
        bank_read_return <= bank_read_macro;
    end
end

// The select follows reads only, so bank_rdata holds a read's data until
// the next read returns. Averaging relies on this for its second cycle.
always @(posedge core_clk) begin
    if (bank_valid & ~bank_write)
        bank_select_macro <= bank_select;
end

// Each 32-bit lane gets its own one-hot copy of the return select, kept apart
// in synthesis. One shared select needed five buffer levels to reach the 128
// multiplexers and missed the averaging step by 126 ps after placement.
genvar lane_index;
generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : read_lane
        (* keep *) reg [3:0] pick;
        wire [31:0] lane_0 = bank_read_data[32*lane_index +: 32];
        wire [31:0] lane_1 = bank_read_data[128 + 32*lane_index +: 32];
        wire [31:0] lane_2 = bank_read_data[256 + 32*lane_index +: 32];
        wire [31:0] lane_3 = bank_read_data[384 + 32*lane_index +: 32];

        always @(posedge core_clk)
            pick <= 4'b0001 << bank_select_macro;

        assign bank_rdata[32*lane_index +: 32] = (lane_0 & {32{pick[0]}})
                                               | (lane_1 & {32{pick[1]}})
                                               | (lane_2 & {32{pick[2]}})
                                               | (lane_3 & {32{pick[3]}});
    end
endgenerate

assign avg_bank_rvalid = bank_read_return[0];
assign sol_bank_rvalid = bank_read_return[1];
assign pkt_bank_rvalid = bank_read_return[2];

// TEMPLATE REQUEST REGISTER
wire sol_tpl_access = sol_tpl_own & sol_tpl_req;
wire pkt_tpl_access = pkt_tpl_own & pkt_tpl_req;
wire tpl_access = sol_tpl_access | pkt_tpl_access;

reg         tpl_valid;
reg         tpl_write;
reg         tpl_client_pkt;
reg  [7:0]  tpl_address;
reg  [31:0] tpl_write_data;
wire        tpl_request_clk;

always @(posedge core_clk) begin
    if (!rst_n) begin
        tpl_valid <= 1'b0;
        tpl_write <= 1'b0;
        tpl_client_pkt <= 1'b0;
    end
    else begin
        tpl_valid <= tpl_access;
        tpl_write <= pkt_tpl_access & pkt_tpl_we;
        tpl_client_pkt <= pkt_tpl_access;
    end
end

xte_clock_gate u_tpl_request_gate (
    .clk         (core_clk),
    .enable      (tpl_access),
    .test_enable (scan_en),
    .gated_clk   (tpl_request_clk)
);

always @(posedge tpl_request_clk) begin
    tpl_address <= sol_tpl_access ? sol_tpl_addr : pkt_tpl_addr;
    tpl_write_data <= pkt_tpl_wdata;
end

// TEMPLATE BANK
xte_sram_256x32 u_template_sram (
    .clk        (core_clk),
    .enable     (tpl_valid),
    .write      (tpl_write),
    .address    (tpl_address),
    .write_data (tpl_write_data),
    .read_data  (tpl_rdata)
);

// TEMPLATE READ RETURN
reg [1:0] tpl_read_macro;         // pkt, sol
reg [1:0] tpl_read_return;

always @(posedge core_clk) begin
    if (!rst_n) begin
        tpl_read_macro <= 2'b0;
        tpl_read_return <= 2'b0;
    end
    else begin
        tpl_read_macro <= {tpl_client_pkt, ~tpl_client_pkt} & {2{tpl_valid & ~tpl_write}};
        tpl_read_return <= tpl_read_macro;
    end
end

assign sol_tpl_rvalid = tpl_read_return[0];
assign pkt_tpl_rvalid = tpl_read_return[1];

endmodule
