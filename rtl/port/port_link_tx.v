// ------------------------------------------------------------------
// port_link_tx.v      Link transmit registers and credit intake
// ------------------------------------------------------------------

module port_link_tx (
    input  wire         clk,
    input  wire         rst,
    input  wire         link_ready,

    // Link transmit pins
    output reg          link_tx_valid,
    output reg          link_tx_hdr,
    output reg  [127:0] link_tx_data,
    output reg  [5:0]   link_tx_tag,
    output reg          link_tx_half,
    output reg  [1:0]   link_tx_chunk,
    input  wire [1:0]   link_tx_crd_hdr,
    input  wire [1:0]   link_tx_crd_dat,

    // Transmit FIFO read
    input  wire         fifo_empty,
    input  wire [137:0] fifo_rd_data,
    output wire         fifo_rd_en,

    // Outbound credits given by the link layer
    output reg  [1:0]   hdr_add,
    output reg  [1:0]   dat_add
);

    // ------------------------------------------------------------------
    // Slot output
    // ------------------------------------------------------------------
    assign fifo_rd_en = ~fifo_empty & link_ready;

    always @(posedge clk) begin
        if (rst) begin
            link_tx_valid <= 1'b0;
        end else begin
            link_tx_valid <= fifo_rd_en;
        end
    end

    // Fields are zero in idle cycles, and ready is low throughout reset
    always @(posedge clk) begin
        link_tx_hdr   <= fifo_rd_en & fifo_rd_data[137];
        link_tx_tag   <= {6{fifo_rd_en}} & fifo_rd_data[136:131];
        link_tx_half  <= fifo_rd_en & fifo_rd_data[130];
        link_tx_chunk <= {2{fifo_rd_en}} & fifo_rd_data[129:128];
        link_tx_data  <= {128{fifo_rd_en}} & fifo_rd_data[127:0];
    end

    // ------------------------------------------------------------------
    // Credit inputs
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            hdr_add <= 2'd0;
            dat_add <= 2'd0;
        end else begin
            hdr_add <= link_tx_crd_hdr;
            dat_add <= link_tx_crd_dat;
        end
    end

endmodule
