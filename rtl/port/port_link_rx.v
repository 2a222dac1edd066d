// ------------------------------------------------------------------
// port_link_rx.v      Link receive registers and credit return
// ------------------------------------------------------------------

module port_link_rx #(
    parameter CREDIT_WIDTH = 6
) (
    input  wire                    clk,
    input  wire                    rst,

    // Link receive pins
    input  wire                    link_rx_valid,
    input  wire                    link_rx_hdr,
    input  wire [127:0]            link_rx_data,
    input  wire [5:0]              link_rx_tag,
    input  wire                    link_rx_half,
    input  wire [1:0]              link_rx_chunk,
    input  wire [15:0]             link_rx_be,
    output reg  [1:0]              link_rx_crd_req,
    output reg  [1:0]              link_rx_crd_wd,
    output reg                     link_ready,

    // Core side ready, from the core clock
    input  wire                    core_ready,

    // Inbound credits waiting to be returned
    input  wire [CREDIT_WIDTH-1:0] req_avail,
    input  wire [CREDIT_WIDTH-1:0] wd_avail,
    output wire [1:0]              req_take,
    output wire [1:0]              wd_take,

    // Receive FIFO write
    output reg                     fifo_wr_en,
    output reg  [153:0]            fifo_wr_data
);

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------
    wire core_ready_sync;

    qcab_sync #(.WIDTH(1)) u_ready_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_ready),
        .q   (core_ready_sync)
    );

    always @(posedge clk) begin
        if (rst) begin
            link_ready <= 1'b0;
        end else begin
            link_ready <= core_ready_sync;
        end
    end

    // ------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            fifo_wr_en <= 1'b0;
        end else begin
            fifo_wr_en <= link_rx_valid & link_ready;
        end
    end

    always @(posedge clk) begin
        fifo_wr_data <= {link_rx_hdr, link_rx_tag, link_rx_half, link_rx_chunk, link_rx_be, link_rx_data};
    end

    // ------------------------------------------------------------------
    // Credit return, up to three a cycle
    // ------------------------------------------------------------------
    // Credits are held back while the port is not ready, so that the initial
    // credits reach the link layer only after link_ready has risen.
    assign req_take = ~link_ready     ? 2'd0 :
                      (req_avail > 3) ? 2'd3 :
                                        req_avail[1:0];
    assign wd_take  = ~link_ready     ? 2'd0 :
                      (wd_avail > 3)  ? 2'd3 :
                                        wd_avail[1:0];

    always @(posedge clk) begin
        if (rst) begin
            link_rx_crd_req <= 2'd0;
            link_rx_crd_wd  <= 2'd0;
        end else begin
            link_rx_crd_req <= req_take;
            link_rx_crd_wd  <= wd_take;
        end
    end

endmodule
