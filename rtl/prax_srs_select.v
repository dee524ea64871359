// ----------------------------------------------------------------------
// prax_srs_select.v    SRS region and data section selector
// ----------------------------------------------------------------------

module prax_srs_select #(
    parameter OCC_ENTRIES = 12
) (
    input  wire                        core_clk,
    input  wire                        core_rst,
    input  wire                        scan_en,

    // FFT subcarriers
    input  wire                        fft_valid,
    input  wire [1:0]                  fft_stream,
    input  wire [15:0]                 fft_i,
    input  wire [15:0]                 fft_q,
    input  wire                        fft_symbol_start,
    input  wire [3:0]                  fft_symbol,
    input  wire [4:0]                  fft_slot,

    // Data range
    input  wire                        data_enable,
    input  wire [8:0]                  data_prb_start,
    input  wire [8:0]                  data_prb_count,

    // Occasion table view, data entries 0 to 7 and arm entries from 8
    input  wire [7:0]                  entry_free_pick,
    input  wire [OCC_ENTRIES-1:8]      entry_srs_open,
    input  wire [OCC_ENTRIES-1:8]      entry_armed,
    input  wire [OCC_ENTRIES-1:8]      entry_discarded,
    input  wire [OCC_ENTRIES-1:8]      entry_idle,
    input  wire [OCC_ENTRIES*30-1:240] entry_payload,
    input  wire [OCC_ENTRIES-1:8]      entry_shared,
    input  wire [OCC_ENTRIES*4-1:32]   entry_bank_valid,
    input  wire [OCC_ENTRIES*12-1:96]  entry_bank,
    input  wire                        clear_pending,
    input  wire [OCC_ENTRIES-1:8]      entry_cancel,
    input  wire [7:0]                  bank_free,
    input  wire                        prach_bank_request,

    // Gather stage
    output reg  [7:0]                  gather_select,
    output reg  [1:0]                  gather_lane,
    output reg  [7:0]                  gather_line,
    output reg                         gather_last,
    output reg  [31:0]                 gather_sample,

    // Table events
    output reg                         take_valid,
    output reg  [4:0]                  take_entry,
    output reg  [1:0]                  take_stream,
    output reg                         take_shared,
    output reg                         alloc_valid,
    output reg  [29:0]                 alloc_payload,
    output reg  [OCC_ENTRIES-1:0]      discard_entries,
    output reg                         done_valid,
    output reg  [4:0]                  done_entry,
    output reg  [1:0]                  done_stream,

    output reg  [12:0]                 drop_fft_add,
    output reg                         discard_fft
);

    localparam MODE_NONE = 2'd0;
    localparam MODE_SRS  = 2'd1;
    localparam MODE_DATA = 2'd2;

    // Data sections use table entries 0 to 7 and SRS occasions the rest
    localparam DATA_ENTRIES = 8;
    localparam ARM_ENTRIES  = OCC_ENTRIES - DATA_ENTRIES;

    integer e;
    integer b;

    // ------------------------------------------------------------------
    // Input register beside the FFT pins
    // ------------------------------------------------------------------

    reg        in_valid;
    reg        in_start;
    reg [1:0]  in_stream;
    reg [31:0] in_sample;
    reg [3:0]  in_symbol;
    reg [4:0]  in_slot;

    wire in_clk;

    prax_clock_gate u_in_gate (
        .clk         (core_clk),
        .enable      (fft_valid),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (in_clk)
    );

    always @(posedge core_clk) begin
        if (core_rst)
            in_valid <= 1'b0;
        else
            in_valid <= fft_valid;
    end

    always @(posedge in_clk) begin
        in_start  <= fft_symbol_start;
        in_stream <= fft_stream;
        in_sample <= {fft_q, fft_i};
        in_symbol <= fft_symbol;
        in_slot   <= fft_slot;
    end

    // ------------------------------------------------------------------
    // Data range cut
    // ------------------------------------------------------------------

    // Sections of at most 85 PRBs, the first (DN mod m) one PRB longer.
    // DN / 3 is taken as DN * 171 / 512, exact for DN up to 273.
    reg [8:0] cut_first;
    reg [8:0] cut_count;
    reg [2:0] cut_sections;
    reg [6:0] cut_quotient;

    wire [16:0] third = {8'd0, data_prb_count} * 17'd171;

    always @(posedge core_clk) begin
        cut_first <= data_prb_start;
        cut_count <= data_prb_count;
        if (data_prb_count <= 9'd85) begin
            cut_sections <= 3'd1;
            cut_quotient <= data_prb_count[6:0];
        end else if (data_prb_count <= 9'd170) begin
            cut_sections <= 3'd2;
            cut_quotient <= data_prb_count[7:1];
        end else if (data_prb_count <= 9'd255) begin
            cut_sections <= 3'd3;
            cut_quotient <= third[15:9];
        end else begin
            cut_sections <= 3'd4;
            cut_quotient <= data_prb_count[8:2];
        end
    end

    reg [8:0] data_first;
    reg       data_at_zero;
    reg [1:0] data_final;
    reg [6:0] data_quotient;
    reg [1:0] data_remainder;
    reg [6:0] data_size;

    wire [8:0] cut_product   = cut_quotient * cut_sections;
    wire [8:0] cut_remainder = cut_count - cut_product;

    always @(posedge core_clk) begin
        data_first     <= cut_first;
        data_at_zero   <= cut_first == 9'd0;
        data_final     <= cut_sections[1:0] - 2'd1;
        data_quotient  <= cut_quotient;
        data_remainder <= cut_remainder[1:0];
        data_size      <= cut_quotient + {6'd0, cut_remainder != 9'd0};
    end

    // ------------------------------------------------------------------
    // Subcarrier position of the current stream
    // ------------------------------------------------------------------

    // next_prb and next_sc hold the position of the stream's next
    // subcarrier. next_prb stops at 273, past the last subcarrier.
    reg       current_valid;
    reg [1:0] current_stream;
    reg [8:0] next_prb;
    reg [3:0] next_sc;

    wire start    = in_valid & in_start;
    wire same     = in_valid & ~in_start & current_valid & (in_stream == current_stream);
    wire in_range = next_prb != 9'd273;
    wire advance  = same & in_range;

    always @(posedge core_clk) begin
        if (core_rst)
            current_valid <= 1'b0;
        else if (start)
            current_valid <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (start) begin
            current_stream <= in_stream;
            next_prb       <= 9'd0;
            next_sc        <= 4'd1;
        end else if (advance) begin
            if (next_sc == 4'd11) begin
                next_prb <= next_prb + 9'd1;
                next_sc  <= 4'd0;
            end else begin
                next_sc  <= next_sc + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Region context
    // ------------------------------------------------------------------

    reg [1:0] ctx_mode;
    reg [4:0] ctx_entry;
    reg       ctx_drop;
    reg       ctx_done;
    reg       ctx_open;
    reg [9:0] ctx_kept;
    reg       ctx_has_bank;
    reg [2:0] ctx_bank;
    reg [8:0] ctx_first;
    reg [8:0] ctx_prb_count;
    reg [8:0] ctx_prb_last;
    reg       ctx_comb4;
    reg [1:0] ctx_offset;
    reg       ctx_shared;
    reg [3:0] ctx_symbol;
    reg [4:0] ctx_slot;
    reg [1:0] section_index;
    reg [1:0] section_final;
    reg [6:0] section_quotient;
    reg [1:0] section_remainder;
    reg       no_bank_last;

    wire ctx_srs  = ctx_mode == MODE_SRS;
    wire ctx_data = ctx_mode == MODE_DATA;

    reg [OCC_ENTRIES-1:0] ctx_onehot;
    reg [OCC_ENTRIES-1:8] take_onehot;

    always @(*) begin
        for (e = 0; e < OCC_ENTRIES; e = e + 1)
            ctx_onehot[e] = ctx_entry == e[4:0];
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1)
            take_onehot[e] = take_valid & (take_entry == e[4:0]);
    end

    // Samples that a discarded region or section would have kept
    wire [12:0] ctx_twelve = {ctx_prb_count, 3'd0} + {1'b0, ctx_prb_count, 2'd0};
    wire [12:0] ctx_amount = (ctx_srs & ~ctx_comb4) ? {ctx_twelve[11:0], 1'b0} : ctx_twelve;

    // The last PRB is needed eight subcarriers into a region at the
    // earliest, so it is added up one cycle late.
    always @(posedge core_clk) begin
        ctx_prb_last <= ctx_first + ctx_prb_count - 9'd1;
    end

    // ------------------------------------------------------------------
    // Interrupted regions and ARM_CLEAR
    // ------------------------------------------------------------------

    wire [OCC_ENTRIES-1:8] ctx_arm = ctx_onehot[OCC_ENTRIES-1:8];

    // The table frees these entries in this cycle, so their regions end
    // here without an event
    wire region_cancel = ctx_srs & |(entry_cancel & ctx_arm);

    // A first sample that found no bank in the last cycle is not yet in
    // ctx_drop.
    wire region_drop       = ctx_drop | no_bank_last;
    wire interrupt_end     = start & ctx_srs & ~ctx_done & ~region_cancel;
    wire interrupt_discard = interrupt_end & ~region_drop;
    wire section_discard   = start & ctx_data & ctx_open & ~region_drop;

    // ARM_CLEAR cancels an armed entry unless a first sample takes a bank
    // for it or a region of it is interrupted in the same cycle. The
    // table applies the cancel one cycle later with these takes and
    // discards, and refuses nothing else, so both sides agree without a
    // path through the table.
    wire [OCC_ENTRIES-1:8] cancelling = {ARM_ENTRIES{clear_pending}} & entry_armed & ~take_onehot & ~discard_entries[OCC_ENTRIES-1:8]
                                      & ~({ARM_ENTRIES{interrupt_discard}} & ctx_arm);
    wire [OCC_ENTRIES-1:8] dropped    = entry_discarded | discard_entries[OCC_ENTRIES-1:8] | ({ARM_ENTRIES{interrupt_discard}} & ctx_arm);

    // ------------------------------------------------------------------
    // SRS match at a symbol start
    // ------------------------------------------------------------------

    wire [OCC_ENTRIES-1:8] match;
    wire [OCC_ENTRIES-1:8] keeps_first;
    wire [OCC_ENTRIES-1:8] writes_first;
    wire [OCC_ENTRIES-1:8] takes_first;
    wire [OCC_ENTRIES-1:8] has_bank;

    genvar g;
    generate
        for (g = DATA_ENTRIES; g < OCC_ENTRIES; g = g + 1) begin : g_entry
            wire [29:0] payload = entry_payload[30*g+29:30*g];
            reg  [3:0]  begun;

            // An entry being cancelled matches only if subcarrier 0 opens it
            assign keeps_first[g]  = (payload[20:12] == 9'd0) & (payload[11:10] == 2'd0);
            assign match[g]        = entry_srs_open[g]
                                   & (~cancelling[g] | keeps_first[g])
                                   & ~entry_cancel[g]
                                   & (payload[4:0] == in_slot)
                                   & (payload[8:5] == in_symbol)
                                   & ~begun[in_stream];
            assign has_bank[g]     = entry_bank_valid[4*g + in_stream];
            assign writes_first[g] = keeps_first[g] & ~dropped[g];
            assign takes_first[g]  = writes_first[g] & ~has_bank[g];

            // Streams whose region in this occasion has begun
            always @(posedge core_clk) begin
                if (entry_idle[g])
                    begun <= 4'd0;
                else if (start & match[g])
                    begun[in_stream] <= 1'b1;
            end
        end
    endgenerate

    wire any_match    = |match;
    wire match_keeps  = |(match & keeps_first);
    wire match_writes = |(match & writes_first);
    wire match_takes  = |(match & takes_first);
    wire match_held   = |(match & has_bank);
    wire match_drop   = |(match & dropped);

    reg [4:0] match_entry;
    reg [8:0] match_first;
    reg [8:0] match_prb_count;
    reg       match_comb4;
    reg [1:0] match_offset;
    reg       match_shared;
    reg [2:0] match_bank;

    always @(*) begin
        match_entry     = 5'd0;
        match_first     = 9'd0;
        match_prb_count = 9'd0;
        match_comb4     = 1'b0;
        match_offset    = 2'd0;
        match_shared    = 1'b0;
        match_bank      = 3'd0;
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1) begin
            match_entry     = match_entry     | ({5{match[e]}} & e[4:0]);
            match_first     = match_first     | ({9{match[e]}} & entry_payload[30*e+12 +: 9]);
            match_prb_count = match_prb_count | ({9{match[e]}} & entry_payload[30*e+21 +: 9]);
            match_comb4     = match_comb4     | (match[e] & entry_payload[30*e+9]);
            match_offset    = match_offset    | ({2{match[e]}} & entry_payload[30*e+10 +: 2]);
            match_shared    = match_shared    | (match[e] & entry_shared[e]);
            match_bank      = match_bank      | ({3{match[e]}} & entry_bank[12*e + 3*in_stream +: 3]);
        end
    end

    // ------------------------------------------------------------------
    // Bank and entry for a first sample
    // ------------------------------------------------------------------

    // FFT occasions take the highest free bank, and leave a single free
    // bank to a PRACH window asking in the same cycle.
    reg [7:0] pick_onehot;
    reg [2:0] pick_index;

    always @(*) begin
        pick_onehot = 8'd0;
        pick_index  = 3'd0;
        for (b = 0; b < 8; b = b + 1) begin
            if (bank_free[b]) begin
                pick_onehot    = 8'd0;
                pick_onehot[b] = 1'b1;
                pick_index     = b[2:0];
            end
        end
    end

    wire single_free = ~|(bank_free & (bank_free - 8'd1));
    wire can_take    = |bank_free & ~(single_free & prach_bank_request);

    reg [4:0] free_entry;

    always @(*) begin
        free_entry = 5'd0;
        for (e = 0; e < DATA_ENTRIES; e = e + 1)
            free_entry = free_entry | ({5{entry_free_pick[e]}} & e[4:0]);
    end

    // ------------------------------------------------------------------
    // Keep decision
    // ------------------------------------------------------------------

    // Subcarrier 0 is decided from flags prepared per entry, the others
    // from the registered context of the current region.
    wire data_first_kept = ~any_match & data_enable & data_at_zero;
    wire start_keep      = start & (match_keeps | data_first_kept);
    wire start_write     = start & (match_writes | data_first_kept);
    wire start_need      = start & (match_takes | data_first_kept);

    wire comb_match = ctx_comb4 ? (next_sc[1:0] == ctx_offset) : (next_sc[0] == ctx_offset[0]);
    wire [3:0] sc_last = ctx_data  ? 4'd11 :
                         ctx_comb4 ? {2'b10, ctx_offset} : {3'b101, ctx_offset[0]};

    wire same_keep  = advance & ~ctx_done & ~region_cancel & (next_prb >= ctx_first) & (ctx_data | (ctx_srs & comb_match));
    wire same_first = same_keep & ~ctx_open;
    wire same_write = same_keep & (ctx_srs ? ~region_drop : (same_first | ~region_drop));
    wire same_need  = same_first & (ctx_data | (~ctx_has_bank & ~region_drop));
    wire last       = same_keep & (next_prb == ctx_prb_last) & (next_sc == sc_last);

    wire need    = start_need | same_need;
    wire take    = need & can_take;
    wire no_bank = need & ~can_take;
    wire write   = (start_write | same_write) & ~no_bank;

    wire       view_srs   = start ? any_match : ctx_srs;
    wire       view_share = start ? match_shared : ctx_shared;
    wire [2:0] view_bank  = start ? match_bank : ctx_bank;
    wire [4:0] view_entry = start ? match_entry : ctx_entry;
    wire [9:0] view_kept  = start ? 10'd0 : ctx_kept;

    wire [OCC_ENTRIES-1:8] view_arm = start ? match : ctx_arm;

    // A first sample that finds no bank for an entry being cancelled
    // leaves it to the cancel, uncounted
    wire no_bank_cancel = no_bank & view_srs & |(cancelling & view_arm);
    wire no_bank_drop   = no_bank & ~no_bank_cancel;

    // A region that has not opened ends when ARM_CLEAR cancels its entry
    wire kill = ctx_srs & ((~start & |(cancelling & ctx_arm) & ~take) | region_cancel);

    wire [7:0] own_onehot  = 8'd1 << view_bank;
    wire [7:0] bank_onehot = take ? pick_onehot : own_onehot;
    wire       upper_half  = view_srs & view_share & in_stream[0];

    // ------------------------------------------------------------------
    // Context update
    // ------------------------------------------------------------------

    wire       section_advance = last & ctx_data & (section_index != section_final);
    wire [6:0] next_size       = section_quotient + {6'd0, (section_index + 2'd1) < section_remainder};

    always @(posedge core_clk) begin
        if (core_rst)
            ctx_mode <= MODE_NONE;
        else if (start & no_bank_cancel)
            ctx_mode <= MODE_NONE;
        else if (start)
            ctx_mode <= any_match ? MODE_SRS : (data_enable ? MODE_DATA : MODE_NONE);
        else if (kill)
            ctx_mode <= MODE_NONE;
    end

    always @(posedge core_clk) begin
        if (start)
            ctx_drop <= match_drop;
        else if (no_bank_last)
            ctx_drop <= 1'b1;
        else if (same_first & ctx_data)
            ctx_drop <= 1'b0;
    end

    always @(posedge core_clk) begin
        if (start) begin
            ctx_entry    <= any_match ? match_entry : free_entry;
            ctx_done     <= 1'b0;
            ctx_open     <= start_keep;
            ctx_kept     <= {9'd0, start_keep};
            ctx_has_bank <= match_held | take;
            ctx_bank     <= take ? pick_index : match_bank;
        end else if (same_keep) begin
            if (same_first & ctx_data)
                ctx_entry <= free_entry;
            if (take) begin
                ctx_has_bank <= 1'b1;
                ctx_bank     <= pick_index;
            end
            if (last) begin
                ctx_open <= 1'b0;
                ctx_kept <= 10'd0;
                ctx_done <= ctx_srs | (section_index == section_final);
            end else begin
                ctx_open <= 1'b1;
                ctx_kept <= ctx_kept + 10'd1;
            end
        end
    end

    wire ctx_clk;

    prax_clock_gate u_ctx_gate (
        .clk         (core_clk),
        .enable      (start | section_advance),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (ctx_clk)
    );

    always @(posedge ctx_clk) begin
        if (start) begin
            ctx_first         <= any_match ? match_first : data_first;
            ctx_prb_count     <= any_match ? match_prb_count : {2'd0, data_size};
            ctx_comb4         <= match_comb4;
            ctx_offset        <= match_offset;
            ctx_shared        <= match_shared;
            ctx_symbol        <= in_symbol;
            ctx_slot          <= in_slot;
            section_index     <= 2'd0;
            section_final     <= data_final;
            section_quotient  <= data_quotient;
            section_remainder <= data_remainder;
        end else begin
            ctx_first         <= next_prb + 9'd1;
            ctx_prb_count     <= {2'd0, next_size};
            section_index     <= section_index + 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Gather stage
    // ------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (core_rst)
            gather_select <= 8'd0;
        else
            gather_select <= {8{write}} & bank_onehot;
    end

    wire gather_clk;

    prax_clock_gate u_gather_gate (
        .clk         (core_clk),
        .enable      (start_write | same_write),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (gather_clk)
    );

    always @(posedge gather_clk) begin
        gather_lane   <= view_kept[1:0];
        gather_line   <= {view_kept[9] | upper_half, view_kept[8:2]};
        gather_last   <= last;
        gather_sample <= in_sample;
    end

    // ------------------------------------------------------------------
    // Table events
    // ------------------------------------------------------------------

    reg       end_valid;
    reg [4:0] end_entry;
    reg [1:0] end_stream;

    wire end_now = (last & (ctx_srs | ~region_drop)) | interrupt_end;

    always @(posedge core_clk) begin
        if (core_rst) begin
            take_valid      <= 1'b0;
            alloc_valid     <= 1'b0;
            discard_entries <= {OCC_ENTRIES{1'b0}};
            no_bank_last    <= 1'b0;
            end_valid       <= 1'b0;
            done_valid      <= 1'b0;
        end else begin
            take_valid      <= take;
            alloc_valid     <= take & ~view_srs;
            discard_entries[7:0]             <= {DATA_ENTRIES{section_discard}} & ctx_onehot[7:0];
            discard_entries[OCC_ENTRIES-1:8] <= ({ARM_ENTRIES{interrupt_discard}} & ctx_arm)
                                              | ({ARM_ENTRIES{no_bank_drop & view_srs}} & view_arm);
            no_bank_last    <= no_bank_drop;
            end_valid       <= end_now;
            done_valid      <= end_valid;
        end
    end

    always @(posedge core_clk) begin
        take_entry  <= view_srs ? view_entry : free_entry;
        take_stream <= in_stream;
        take_shared <= view_srs & view_share;
        end_entry   <= ctx_entry;
        end_stream  <= current_stream;
        done_entry  <= end_entry;
        done_stream <= end_stream;
    end

    wire alloc_clk;

    prax_clock_gate u_alloc_gate (
        .clk         (core_clk),
        .enable      (need & ~view_srs),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (alloc_clk)
    );

    always @(posedge alloc_clk) begin
        alloc_payload <= start ? {2'd0, data_size, 9'd0, in_stream, 1'b0, in_symbol, in_slot}
                               : {ctx_prb_count, next_prb, in_stream, 1'b0, ctx_symbol, ctx_slot};
    end

    // ------------------------------------------------------------------
    // Drop report
    // ------------------------------------------------------------------

    // A symbol start can both interrupt a region and find no bank for the
    // next one, so the second report waits one cycle.
    reg        report_interrupt;
    reg [12:0] report_interrupt_amount;
    reg        report_pending;
    reg [12:0] report_pending_amount;

    always @(posedge core_clk) begin
        if (core_rst) begin
            report_interrupt <= 1'b0;
            report_pending   <= 1'b0;
            discard_fft      <= 1'b0;
            drop_fft_add     <= 13'd0;
        end else begin
            report_interrupt <= interrupt_discard | section_discard;
            report_pending   <= no_bank_last & (report_pending | report_interrupt);
            discard_fft      <= report_pending | report_interrupt | no_bank_last;
            if (report_pending)
                drop_fft_add <= report_pending_amount;
            else if (report_interrupt)
                drop_fft_add <= report_interrupt_amount;
            else if (no_bank_last)
                drop_fft_add <= ctx_amount;
            else
                drop_fft_add <= 13'd0;
        end
    end

    always @(posedge core_clk) begin
        report_interrupt_amount <= ctx_amount;
        report_pending_amount   <= ctx_amount;
    end

endmodule
