// ----------------------------------------------------------------------
// prax_prach_capture.v    PRACH window capture from FIR outputs
// ----------------------------------------------------------------------

module prax_prach_capture #(
    parameter OCC_ENTRIES = 12
) (
    input  wire                   core_clk,
    input  wire                   core_rst,
    input  wire                   scan_en,

    // FIR outputs
    input  wire                   fir_valid,
    input  wire [1:0]             fir_stream,
    input  wire [31:0]            fir_sample,
    input  wire [13:0]            fir_index,

    // Armed window and table view
    input  wire                   window_load,
    input  wire [13:0]            window_start,
    input  wire [4:0]             window_load_entry,
    input  wire [OCC_ENTRIES-1:0] entry_armed,
    input  wire                   clear_pending,
    input  wire [7:0]             bank_free,
    output wire                   bank_request,

    // Gather stage
    output reg  [7:0]             gather_select,
    output reg  [1:0]             gather_lane,
    output reg  [7:0]             gather_line,
    output reg  [31:0]            gather_sample,

    // Table events
    output reg  [4:0]             window_entry,
    output reg                    take_valid,
    output reg  [1:0]             take_stream,
    output reg                    discard,
    output reg                    done_valid,
    output reg  [1:0]             done_stream,

    output wire [12:0]            drop_dfe_add,
    output wire                   discard_dfe
);

    // ------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------

    reg        window_valid;
    reg [13:0] start_index;
    reg        window_discarded;
    reg [3:0]  stream_opened;
    reg [3:0]  stream_ended;
    reg [31:0] stream_bank;

    wire [39:0] stream_count;

    // ------------------------------------------------------------------
    // Match and count
    // ------------------------------------------------------------------

    // ARM_CLEAR cancels the window unless it has opened, a first sample
    // takes a bank now, or a take or discard is on its way to the table,
    // which applies the cancel one cycle later on the same terms. A first
    // sample that finds no bank now is cancelled, not discarded.
    wire       take_now;
    wire       cancel_now  = clear_pending & window_valid & entry_armed[window_entry] & ~take_valid & ~discard & ~take_now;
    wire       live        = fir_valid & window_valid & ~cancel_now;
    wire       opening     = live & ~stream_opened[fir_stream] & (fir_index == start_index);
    wire       continuing  = live & stream_opened[fir_stream] & ~stream_ended[fir_stream];
    wire       keep        = opening | continuing;
    wire [9:0] position    = opening ? 10'd0 : stream_count[10*fir_stream +: 10];
    wire       last        = continuing & (position == 10'd1023);

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            wire      count_clk;
            reg [9:0] count;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (keep & (fir_stream == s)),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                count <= position + 10'd1;
            end

            assign stream_count[10*s+9:10*s] = count;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Capture stage
    // ------------------------------------------------------------------

    reg        capture_valid;
    reg        capture_first;
    reg        capture_last;
    reg [1:0]  capture_stream;
    reg [9:0]  capture_position;
    reg [31:0] capture_sample;

    wire capture_clk;

    prax_clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (keep),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_first    <= opening;
        capture_last     <= last;
        capture_stream   <= fir_stream;
        capture_position <= position;
        capture_sample   <= fir_sample;
    end

    always @(posedge core_clk) begin
        if (core_rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= keep;
    end

    // ------------------------------------------------------------------
    // Bank stage
    // ------------------------------------------------------------------

    // PRACH takes the lowest free bank
    wire       bank_live    = capture_valid & window_valid & ~window_discarded;
    wire [7:0] lowest_free  = bank_free & (~bank_free + 8'd1);
    wire       bank_found   = |bank_free;
    assign     take_now     = bank_request & bank_found;
    wire       discard_now  = bank_request & ~bank_found & ~cancel_now;
    wire       end_now      = capture_valid & capture_last;
    wire [7:0] own_bank     = stream_bank[8*capture_stream +: 8];
    wire [7:0] select_now   = take_now ? lowest_free : ({8{bank_live & ~capture_first}} & own_bank);

    assign bank_request = bank_live & capture_first;

    integer bank_stream;

    always @(posedge core_clk) begin
        for (bank_stream = 0; bank_stream < 4; bank_stream = bank_stream + 1) begin
            if (take_now & (capture_stream == bank_stream))
                stream_bank[8*bank_stream +: 8] <= lowest_free;
        end
    end

    // ------------------------------------------------------------------
    // Window control
    // ------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_rst) begin
            window_valid     <= 1'b0;
            window_discarded <= 1'b0;
            stream_opened    <= 4'd0;
            stream_ended     <= 4'd0;
        end else if (window_load) begin
            window_valid     <= 1'b1;
            window_discarded <= 1'b0;
            stream_opened    <= 4'd0;
            stream_ended     <= 4'd0;
        end else begin
            if (cancel_now | (&stream_ended))
                window_valid <= 1'b0;
            if (discard_now)
                window_discarded <= 1'b1;
            if (keep)
                stream_opened[fir_stream] <= 1'b1;
            if (last)
                stream_ended[fir_stream] <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (window_load) begin
            start_index  <= window_start;
            window_entry <= window_load_entry;
        end
    end

    // ------------------------------------------------------------------
    // Gather stage and table events
    // ------------------------------------------------------------------

    reg       end_pending;
    reg [1:0] end_stream;

    always @(posedge core_clk) begin
        if (core_rst) begin
            gather_select <= 8'd0;
            take_valid    <= 1'b0;
            discard       <= 1'b0;
            end_pending   <= 1'b0;
            done_valid    <= 1'b0;
        end else begin
            gather_select <= select_now;
            take_valid    <= take_now;
            discard       <= discard_now;
            end_pending   <= end_now;
            done_valid    <= end_pending;
        end
    end

    wire gather_clk;

    prax_clock_gate u_gather_gate (
        .clk         (core_clk),
        .enable      (bank_live),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (gather_clk)
    );

    always @(posedge gather_clk) begin
        gather_lane   <= capture_position[1:0];
        gather_line   <= capture_position[9:2];
        gather_sample <= capture_sample;
        take_stream   <= capture_stream;
    end

    always @(posedge core_clk) begin
        end_stream  <= capture_stream;
        done_stream <= end_stream;
    end

    // ------------------------------------------------------------------
    // Drop report
    // ------------------------------------------------------------------

    assign drop_dfe_add = {discard, 12'd0};
    assign discard_dfe  = discard;

endmodule
