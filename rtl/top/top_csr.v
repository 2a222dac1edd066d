// ------------------------------------------------------------------
// top_csr.v      AXI4-Lite register block
// ------------------------------------------------------------------

module top_csr (
    input  wire        pclk,
    input  wire        pclk_reset,
    input  wire        cclk,
    input  wire        cclk_reset,
    input  wire        pclk_phase,
    input  wire        scan_en,

    // AXI4-Lite slave
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [11:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    // Partition configuration and status
    output wire [19:0] port_req_credits,
    output wire [19:0] port_wd_credits,
    input  wire [63:0] port_drop_count,
    input  wire [3:0]  port_flushing,
    input  wire [27:0] port_outstanding,
    input  wire [15:0] rsp_drops
);

    localparam [9:0]  ADDR_ID          = 10'h000;
    localparam [9:0]  ADDR_CREDIT_CFG  = 10'h001;
    localparam [9:0]  ADDR_PORT_STATUS = 10'h002;
    localparam [9:0]  ADDR_DROPS       = 10'h004;
    localparam [9:0]  ADDR_OUTSTANDING = 10'h008;
    localparam [9:0]  ADDR_RSP_DROPS   = 10'h00C;
    localparam [9:0]  ADDR_SCRATCH     = 10'h00D;
    localparam [31:0] ID_VALUE         = 32'h51CA0100;

    reg        address_held;
    reg        data_held;
    reg        read_held;
    reg  [9:0] write_addr;
    reg [31:0] write_data;
    reg  [3:0] write_strobe;
    reg  [9:0] read_addr;
    reg  [4:0] credit_req;
    reg  [4:0] credit_wd;
    reg [31:0] scratch;
    reg [31:0] read_value;

    reg [63:0] status_drops;
    reg  [3:0] status_flushing;
    reg [27:0] status_outstanding;
    reg [15:0] status_rsp_drops;
    reg  [4:0] config_req;
    reg  [4:0] config_wd;

    wire       aw_fire;
    wire       w_fire;
    wire       ar_fire;
    wire       write_go;
    wire       read_go;
    wire       address_held_next;
    wire       data_held_next;
    wire       read_held_next;
    wire       bvalid_next;
    wire       rvalid_next;
    wire [7:0] byte_0;
    wire [7:0] byte_1;
    wire [7:0] byte_2;
    wire [7:0] byte_3;

    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    // Handshakes
    // The valid and ready inputs pass one gate level into these registers,
    // because AXI needs VALID low in the cycle after its handshake.
    assign aw_fire  = axi_awvalid & axi_awready;
    assign w_fire   = axi_wvalid & axi_wready;
    assign ar_fire  = axi_arvalid & axi_arready;
    assign write_go = address_held & data_held & ~axi_bvalid;
    assign read_go  = read_held & ~axi_rvalid;

    assign address_held_next = (address_held & ~write_go) | aw_fire;
    assign data_held_next    = (data_held & ~write_go) | w_fire;
    assign read_held_next    = (read_held & ~read_go) | ar_fire;
    assign bvalid_next       = write_go | (axi_bvalid & ~axi_bready);
    assign rvalid_next       = read_go | (axi_rvalid & ~axi_rready);

    always @(posedge pclk) begin
        if (pclk_reset) begin
            address_held <= 1'b0;
            data_held    <= 1'b0;
            read_held    <= 1'b0;
            axi_awready  <= 1'b0;
            axi_wready   <= 1'b0;
            axi_arready  <= 1'b0;
            axi_bvalid   <= 1'b0;
            axi_rvalid   <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held    <= data_held_next;
            read_held    <= read_held_next;
            axi_awready  <= ~address_held_next & ~bvalid_next;
            axi_wready   <= ~data_held_next & ~bvalid_next;
            axi_arready  <= ~read_held_next & ~rvalid_next;
            axi_bvalid   <= bvalid_next;
            axi_rvalid   <= rvalid_next;
        end
    end

    // Request capture
    always @(posedge pclk) begin
        if (aw_fire) begin
            write_addr <= axi_awaddr[11:2];
        end
        if (w_fire) begin
            write_data   <= axi_wdata;
            write_strobe <= axi_wstrb;
        end
        if (ar_fire) begin
            read_addr <= axi_araddr[11:2];
        end
    end

    // Register writes
    assign byte_0 = write_strobe[0] ? write_data[7:0]   : scratch[7:0];
    assign byte_1 = write_strobe[1] ? write_data[15:8]  : scratch[15:8];
    assign byte_2 = write_strobe[2] ? write_data[23:16] : scratch[23:16];
    assign byte_3 = write_strobe[3] ? write_data[31:24] : scratch[31:24];

    always @(posedge pclk) begin
        if (pclk_reset) begin
            credit_req <= 5'h10;
            credit_wd  <= 5'h1F;
            scratch    <= 32'h0;
        end else if (write_go) begin
            if (write_addr == ADDR_CREDIT_CFG) begin
                if (write_strobe[0]) begin
                    credit_req <= write_data[4:0];
                end
                if (write_strobe[1]) begin
                    credit_wd <= write_data[12:8];
                end
            end
            if (write_addr == ADDR_SCRATCH) begin
                scratch <= {byte_3, byte_2, byte_1, byte_0};
            end
        end
    end

    // Register reads
    always @* begin
        read_value = 32'h0;
        case (read_addr)
            ADDR_ID:                  read_value = ID_VALUE;
            ADDR_CREDIT_CFG:          read_value = {19'h0, credit_wd, 3'h0, credit_req};
            ADDR_PORT_STATUS:         read_value = {28'h0, status_flushing};
            ADDR_DROPS:               read_value = {16'h0, status_drops[15:0]};
            ADDR_DROPS + 10'd1:       read_value = {16'h0, status_drops[31:16]};
            ADDR_DROPS + 10'd2:       read_value = {16'h0, status_drops[47:32]};
            ADDR_DROPS + 10'd3:       read_value = {16'h0, status_drops[63:48]};
            ADDR_OUTSTANDING:         read_value = {25'h0, status_outstanding[6:0]};
            ADDR_OUTSTANDING + 10'd1: read_value = {25'h0, status_outstanding[13:7]};
            ADDR_OUTSTANDING + 10'd2: read_value = {25'h0, status_outstanding[20:14]};
            ADDR_OUTSTANDING + 10'd3: read_value = {25'h0, status_outstanding[27:21]};
            ADDR_RSP_DROPS:           read_value = {16'h0, status_rsp_drops};
            ADDR_SCRATCH:             read_value = scratch;
            default:                  read_value = 32'h0;
        endcase
    end

    always @(posedge pclk) begin
        if (pclk_reset) begin
            axi_rdata <= 32'h0;
        end else if (read_go) begin
            axi_rdata <= read_value;
        end
    end

    // CCLK side: status and configuration registers
    // Status is sampled only on CCLK edges that are not PCLK edges, so PCLK
    // reads a stable value and a zero-delay simulation sees no race.
    wire clk_status;

    qcab_clk_gate u_status_gate (
        .clk         (cclk),
        .enable      (~pclk_phase),
        .test_enable (scan_en),
        .gated_clk   (clk_status)
    );

    always @(posedge clk_status) begin
        status_drops       <= port_drop_count;
        status_flushing    <= port_flushing;
        status_outstanding <= port_outstanding;
        status_rsp_drops   <= rsp_drops;
    end

    always @(posedge cclk) begin
        if (cclk_reset) begin
            config_req <= 5'h10;
            config_wd  <= 5'h1F;
        end else begin
            config_req <= credit_req;
            config_wd  <= credit_wd;
        end
    end

    assign port_req_credits = {4{config_req}};
    assign port_wd_credits  = {4{config_wd}};

endmodule
