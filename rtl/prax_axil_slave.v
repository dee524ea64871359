// ----------------------------------------------------------------------
// prax_axil_slave.v    AXI4-Lite slave shell on cfg_clk
// ----------------------------------------------------------------------

module prax_axil_slave (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        core_reset_request,
    output reg         core_reset_seen,
    input  wire        scan_en,

    input  wire [11:0] axil_awaddr,
    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [31:0] axil_wdata,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    output reg  [1:0]  axil_bresp,
    output wire        axil_bvalid,
    input  wire        axil_bready,
    input  wire [11:0] axil_araddr,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    output reg  [31:0] axil_rdata,
    output reg  [1:0]  axil_rresp,
    output wire        axil_rvalid,
    input  wire        axil_rready,
    output reg         irq,

    output wire        shell_clear,
    output reg         request_toggle,
    output reg         request_write,
    output wire [9:0]  request_address,
    output wire [31:0] request_data,
    input  wire        response_toggle,
    input  wire [1:0]  response_code,
    input  wire [31:0] response_data,
    input  wire        irq_level
);

    localparam [1:0] RESP_SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    always @(posedge cfg_clk) begin
        core_reset_seen <= core_reset_request;
    end

    assign shell_clear = cfg_rst | core_reset_seen;

    // ------------------------------------------------------------------
    // Channel handshakes
    // ------------------------------------------------------------------

    reg        write_address_valid;
    reg        write_data_valid;
    reg        read_address_valid;
    reg        bvalid_held;
    reg        rvalid_held;

    assign axil_awready = ~shell_clear & ~write_address_valid;
    assign axil_wready  = ~shell_clear & ~write_data_valid;
    assign axil_arready = ~shell_clear & ~read_address_valid;
    assign axil_bvalid  = bvalid_held & ~cfg_rst;
    assign axil_rvalid  = rvalid_held & ~cfg_rst;

    wire aw_accept = axil_awvalid & axil_awready;
    wire w_accept  = axil_wvalid & axil_wready;
    wire ar_accept = axil_arvalid & axil_arready;
    wire b_accept  = axil_bvalid & axil_bready;
    wire r_accept  = axil_rvalid & axil_rready;

    // ------------------------------------------------------------------
    // Write holding registers
    // ------------------------------------------------------------------

    reg  [9:0]  write_address;
    reg  [31:0] write_data;
    wire        write_data_clk;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            write_address_valid <= 1'b0;
        else if (b_accept)
            write_address_valid <= 1'b0;
        else if (aw_accept)
            write_address_valid <= 1'b1;
    end

    always @(posedge cfg_clk) begin
        if (aw_accept)
            write_address <= axil_awaddr[11:2];
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            write_data_valid <= 1'b0;
        else if (b_accept)
            write_data_valid <= 1'b0;
        else if (w_accept)
            write_data_valid <= 1'b1;
    end

    prax_clock_gate u_write_data_gate (
        .clk         (cfg_clk),
        .enable      (w_accept),
        .test_enable (scan_en),
        .reset       (1'b0),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        write_data <= axil_wdata;
    end

    // ------------------------------------------------------------------
    // Read holding register
    // ------------------------------------------------------------------

    reg [9:0] read_address;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            read_address_valid <= 1'b0;
        else if (r_accept)
            read_address_valid <= 1'b0;
        else if (ar_accept)
            read_address_valid <= 1'b1;
    end

    always @(posedge cfg_clk) begin
        if (ar_accept)
            read_address <= axil_araddr[11:2];
    end

    // ------------------------------------------------------------------
    // Core reset marks
    // ------------------------------------------------------------------

    // An access held while the core reset is seen is answered SLVERR
    // without reaching the core
    reg write_failed;
    reg read_failed;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            write_failed <= 1'b0;
        else if (b_accept)
            write_failed <= 1'b0;
        else if (core_reset_seen & (write_address_valid | write_data_valid))
            write_failed <= 1'b1;
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            read_failed <= 1'b0;
        else if (r_accept)
            read_failed <= 1'b0;
        else if (core_reset_seen & read_address_valid)
            read_failed <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Request issue, write first
    // ------------------------------------------------------------------

    reg in_flight;

    wire write_waiting = write_address_valid & write_data_valid & ~bvalid_held & ~(in_flight & request_write);
    wire read_waiting  = read_address_valid & ~rvalid_held & ~(in_flight & ~request_write);
    wire can_issue     = ~in_flight & ~shell_clear;
    wire issue_write   = can_issue & write_waiting & ~write_failed;
    wire issue_read    = can_issue & read_waiting & ~read_failed & ~issue_write;
    wire issue         = issue_write | issue_read;

    always @(posedge cfg_clk) begin
        if (shell_clear)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    always @(posedge cfg_clk) begin
        if (issue)
            request_write <= issue_write;
    end

    // Held stable from issue until the core returns the toggle
    assign request_address = request_write ? write_address : read_address;
    assign request_data    = write_data;

    // ------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------

    // The core holds SLVERR with zero data while its handshake is cleared,
    // so an access in flight at a core reset completes with that answer
    wire complete = in_flight & (response_toggle == request_toggle);

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            in_flight <= 1'b0;
        else if (issue)
            in_flight <= 1'b1;
        else if (complete)
            in_flight <= 1'b0;
    end

    wire write_refuse = write_waiting & write_failed;
    wire read_refuse  = read_waiting & read_failed;
    wire write_answer = (complete & request_write) | write_refuse;
    wire read_answer  = (complete & ~request_write) | read_refuse;

    // ------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            bvalid_held <= 1'b0;
        else if (b_accept)
            bvalid_held <= 1'b0;
        else if (write_answer)
            bvalid_held <= 1'b1;
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            axil_bresp <= 2'b00;
        else if (write_answer)
            axil_bresp <= write_refuse ? RESP_SLVERR : response_code;
    end

    // ------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------

    wire read_data_clk;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            rvalid_held <= 1'b0;
        else if (r_accept)
            rvalid_held <= 1'b0;
        else if (read_answer)
            rvalid_held <= 1'b1;
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            axil_rresp <= 2'b00;
        else if (read_answer)
            axil_rresp <= read_refuse ? RESP_SLVERR : response_code;
    end

    prax_clock_gate u_read_data_gate (
        .clk         (cfg_clk),
        .enable      (read_answer),
        .test_enable (scan_en),
        .reset       (cfg_rst),
        .gated_clk   (read_data_clk)
    );

    // A refused read takes the zero data that the core holds in reset
    always @(posedge read_data_clk) begin
        if (cfg_rst)
            axil_rdata <= 32'd0;
        else
            axil_rdata <= response_data;
    end

    // ------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------

    always @(posedge cfg_clk) begin
        irq <= irq_level;
    end

endmodule
