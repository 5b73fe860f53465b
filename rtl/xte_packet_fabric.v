// Fabric side of the packet port: pin registers, packet boundaries and the closing handshake.
module xte_packet_fabric (
    input         fab_clk,
    input         fab_rst_n,

    // PINS
    input  [31:0] pkt_in_data,
    input         pkt_in_last,
    input         pkt_in_valid,
    output        pkt_in_ready,
    output [31:0] pkt_out_data,
    output        pkt_out_last,
    output        pkt_out_valid,
    input         pkt_out_ready,

    // HANDSHAKE
    input         close_request,  // from the core clock domain
    input         parked,         // from the core clock domain
    output        closed,

    // INPUT FIFO WRITE SIDE
    output        in_clear,
    output        in_write,
    output [32:0] in_write_data,
    input  [5:0]  in_free,
    input         in_drained,

    // OUTPUT FIFO READ SIDE
    output        out_clear,
    output        out_read,
    input  [32:0] out_read_data,
    input         out_empty,
    input         out_idle
);

    localparam STATE_CLOSED  = 2'd0;
    localparam STATE_REOPEN  = 2'd1;
    localparam STATE_OPEN    = 2'd2;
    localparam STATE_CLOSING = 2'd3;

    // HANDSHAKE SYNCHRONIZERS
    wire [1:0] handshake_synced;

    xte_sync #(
        .WIDTH (2)
    ) u_handshake_sync (
        .clk      (fab_clk),
        .data_in  ({parked, close_request}),
        .data_out (handshake_synced)
    );

    wire close_request_synced = handshake_synced[0];
    wire parked_synced = handshake_synced[1];

    reg [1:0] state;
    reg       closed_flag;
    reg       pointers_cleared;

    // INPUT PIN REGISTERS
    reg        in_ready;
    reg        capture_valid;
    reg        capture_last;
    reg [31:0] capture_data;
    reg        in_packet;

    always @(posedge fab_clk)
        capture_data <= pkt_in_data;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            capture_valid <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            capture_valid <= pkt_in_valid && in_ready;
            capture_last <= pkt_in_last;
        end
    end

    // Incoming packet state including the word captured last cycle
    wire in_packet_now = capture_valid ? !capture_last : in_packet;

    // INPUT FIFO WRITE
    assign in_write = capture_valid && (state == STATE_OPEN);
    assign in_write_data = {capture_last, capture_data};

    always @(posedge fab_clk) begin
        if (!fab_rst_n || (state == STATE_CLOSED))
            in_packet <= 1'b0;
        else if (capture_valid)
            in_packet <= !capture_last;
    end

    // OUTPUT PIN REGISTERS
    reg        out_valid;
    reg        out_last;
    reg [31:0] out_data;
    reg        out_packet;

    wire out_allowed = (state == STATE_OPEN) || ((state == STATE_CLOSING) && out_packet);
    wire out_advance = !out_valid || pkt_out_ready;

    assign out_read = out_advance && !out_empty && out_allowed;

    always @(posedge fab_clk) begin
        if (out_read)
            out_data <= out_read_data[31:0];
    end

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_packet <= 1'b0;
        end else begin
            if (out_advance)
                out_valid <= out_read;
            if (out_read) begin
                out_last <= out_read_data[32];
                out_packet <= !out_read_data[32];
            end
        end
    end

    // PORT STATE
    wire closing_done = !in_packet_now && !in_ready && !out_packet && !out_valid;
    wire reopen = pointers_cleared && parked_synced && !close_request_synced && in_drained && out_idle;

    reg [1:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            STATE_CLOSED:
                if (reopen)
                    state_next = STATE_REOPEN;
            STATE_REOPEN:
                if (close_request_synced)
                    state_next = STATE_CLOSED;
                else if (!parked_synced)
                    state_next = STATE_OPEN;
            STATE_OPEN:
                if (close_request_synced)
                    state_next = STATE_CLOSING;
            default:
                if (closing_done)
                    state_next = STATE_CLOSED;
        endcase
    end

    // Pointers are cleared only once the core has parked, so stale words are never read
    wire clear_pointers = (state == STATE_CLOSED) && parked_synced;

    assign in_clear = clear_pointers;
    assign out_clear = clear_pointers;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state <= STATE_CLOSED;
            closed_flag <= 1'b1;
            pointers_cleared <= 1'b0;
        end else begin
            state <= state_next;
            closed_flag <= (state_next == STATE_CLOSED);
            pointers_cleared <= clear_pointers;
        end
    end

    // Taken words are only known a cycle later, so ready alternates while closing
    always @(posedge fab_clk) begin
        if (!fab_rst_n)
            in_ready <= 1'b0;
        else if (state_next == STATE_OPEN)
            in_ready <= (in_free >= 6'd3);
        else if (state_next == STATE_CLOSING)
            in_ready <= !in_ready && in_packet_now;
        else
            in_ready <= 1'b0;
    end

    // Gated by the reset register so that no transfer completes in a reset cycle
    assign pkt_in_ready = in_ready && fab_rst_n;
    assign pkt_out_valid = out_valid && fab_rst_n;
    assign pkt_out_data = out_data;
    assign pkt_out_last = out_last;
    assign closed = closed_flag;

endmodule
