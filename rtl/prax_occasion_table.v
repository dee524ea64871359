// ----------------------------------------------------------------------
// prax_occasion_table.v    Occasion entries, bank pool and age order
// ----------------------------------------------------------------------

module prax_occasion_table #(
    parameter OCC_ENTRIES = 12
) (
    input  wire                        core_clk,
    input  wire                        core_rst,
    input  wire                        scan_en,

    // Arming
    input  wire                        arm_request,
    input  wire                        arm_kind,
    input  wire [31:0]                 arm_data,
    input  wire                        arm_clear,
    output reg                         arm_done,
    output reg                         arm_accepted,

    // PRACH capture
    output reg                         prach_load,
    output wire [13:0]                 prach_start,
    output wire [4:0]                  prach_entry,
    input  wire [4:0]                  dfe_entry,
    input  wire                        dfe_take_valid,
    input  wire [7:0]                  dfe_take_bank,
    input  wire [1:0]                  dfe_take_stream,
    input  wire                        dfe_discard,
    input  wire                        dfe_done_valid,
    input  wire [1:0]                  dfe_done_stream,

    // SRS selector
    input  wire                        fft_take_valid,
    input  wire [7:0]                  fft_take_bank,
    input  wire [4:0]                  fft_take_entry,
    input  wire [1:0]                  fft_take_stream,
    input  wire                        fft_take_shared,
    input  wire                        fft_alloc_valid,
    input  wire [29:0]                 fft_alloc_payload,
    input  wire [OCC_ENTRIES-1:0]      fft_discard,
    input  wire                        fft_done_valid,
    input  wire [4:0]                  fft_done_entry,
    input  wire [1:0]                  fft_done_stream,

    // Table view, data entries 0 to 7 and arm entries from 8
    output wire [7:0]                  bank_free,
    output reg  [7:0]                  entry_free_pick,
    output wire [OCC_ENTRIES-1:8]      entry_srs_open,
    output wire [OCC_ENTRIES-1:8]      entry_armed,
    output wire [OCC_ENTRIES-1:8]      entry_discarded,
    output wire [OCC_ENTRIES-1:8]      entry_idle,
    output wire [OCC_ENTRIES*30-1:240] entry_payload,
    output wire [OCC_ENTRIES-1:8]      entry_shared,
    output wire [OCC_ENTRIES*4-1:32]   entry_bank_valid,
    output wire [OCC_ENTRIES*12-1:96]  entry_bank,
    output reg                         clear_pending,
    output wire [OCC_ENTRIES-1:8]      entry_cancel,

    // Dispatch
    output wire                        ready_valid,
    output reg  [4:0]                  ready_entry,
    output reg  [1:0]                  ready_kind,
    output reg  [29:0]                 ready_payload,
    output reg                         ready_shared,
    output reg  [11:0]                 ready_bank,
    input  wire                        dispatch_start,
    input  wire [7:0]                  bank_release,
    input  wire                        entry_release,
    input  wire [4:0]                  entry_release_index,

    // Occupancy
    output reg  [7:0]                  live_armed,
    output reg  [7:0]                  live_total,
    output reg  [3:0]                  free_banks
);

    localparam FREE       = 3'd0;
    localparam ARMED      = 3'd1;
    localparam FILLING    = 3'd2;
    localparam READY      = 3'd3;
    localparam SENDING    = 3'd4;
    localparam DISCARDED  = 3'd5;

    localparam KIND_DATA  = 2'd2;

    // Data sections hold entries 0 to 7, one for each bank, and arms the
    // rest. The port ranges above follow the same split.
    localparam DATA_ENTRIES = 8;
    localparam ARM_LIMIT    = OCC_ENTRIES - DATA_ENTRIES;

    integer e;

    genvar i;
    genvar j;

    // ------------------------------------------------------------------
    // Arm request
    // ------------------------------------------------------------------

    reg        arm_pending;
    reg        arm_checked;
    reg        arm_srs;
    reg [31:0] arm_word;
    reg        clear_apply;

    wire arm_clk;

    prax_clock_gate u_arm_gate (
        .clk         (core_clk),
        .enable      (arm_request),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (arm_clk)
    );

    always @(posedge arm_clk) begin
        arm_srs  <= arm_kind;
        arm_word <= arm_data;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            arm_pending   <= 1'b0;
            clear_pending <= 1'b0;
            clear_apply   <= 1'b0;
        end else begin
            arm_pending   <= arm_request;
            clear_pending <= arm_clear;
            clear_apply   <= clear_pending;
        end
    end

    wire [13:0] arm_start  = arm_word[13:0];
    wire [4:0]  arm_slot   = arm_word[4:0];
    wire [3:0]  arm_symbol = arm_word[8:5];
    wire        arm_comb4  = arm_word[9];
    wire        arm_offset = arm_word[11];
    wire [8:0]  arm_first  = arm_word[20:12];
    wire [8:0]  arm_count  = arm_word[29:21];
    wire [9:0]  arm_end    = arm_first + arm_count;

    // At most 512 samples per stream share a bank with the odd stream
    wire        arm_shared = arm_comb4 ? (arm_count <= 9'd170) : (arm_count <= 9'd85);
    wire [29:0] arm_payload = arm_srs ? arm_word[29:0] : {arm_word[31:16], arm_start};

    // ------------------------------------------------------------------
    // Entry events
    // ------------------------------------------------------------------

    wire [OCC_ENTRIES-1:0]    state_free;
    wire [OCC_ENTRIES-1:0]    state_ready;
    wire [OCC_ENTRIES*2-1:0]  kinds;
    wire [OCC_ENTRIES*30-1:0] payloads;
    wire [OCC_ENTRIES*12-1:0] banks;
    wire [OCC_ENTRIES*8-1:0]  owned;

    wire [OCC_ENTRIES-1:8]    state_armed;
    wire [OCC_ENTRIES-1:8]    state_filling;
    wire [OCC_ENTRIES-1:8]    state_discarded;
    wire [OCC_ENTRIES-1:8]    kind_prach;
    wire [OCC_ENTRIES-1:8]    kind_srs;

    reg  [7:0]                alloc_data;
    reg  [7:0]                done_data;
    reg  [OCC_ENTRIES-1:8]    take_dfe;
    reg  [OCC_ENTRIES-1:8]    take_fft;
    reg  [OCC_ENTRIES-1:8]    done_dfe;
    reg  [OCC_ENTRIES-1:8]    done_fft;
    reg  [OCC_ENTRIES-1:8]    arm_alloc;
    reg  [OCC_ENTRIES-1:0]    discard;
    reg  [OCC_ENTRIES-1:0]    release_entry;
    wire [OCC_ENTRIES-1:0]    grant;

    // Data entries see only the selector, arm entries both sides
    always @(*) begin
        for (e = 0; e < DATA_ENTRIES; e = e + 1) begin
            alloc_data[e] = fft_alloc_valid & (fft_take_entry == e[4:0]);
            done_data[e]  = fft_done_valid & (fft_done_entry == e[4:0]);
            discard[e]    = fft_discard[e];
        end
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1) begin
            take_dfe[e] = dfe_take_valid & (dfe_entry == e[4:0]);
            take_fft[e] = fft_take_valid & (fft_take_entry == e[4:0]);
            done_dfe[e] = dfe_done_valid & (dfe_entry == e[4:0]);
            done_fft[e] = fft_done_valid & (fft_done_entry == e[4:0]);
            discard[e]  = fft_discard[e] | (dfe_discard & (dfe_entry == e[4:0]));
        end
        for (e = 0; e < OCC_ENTRIES; e = e + 1)
            release_entry[e] = entry_release & (entry_release_index == e[4:0]);
    end

    wire [OCC_ENTRIES-1:8] take     = take_dfe | take_fft;
    wire [OCC_ENTRIES-1:8] open_dfe = take_dfe & state_armed;
    wire [OCC_ENTRIES-1:0] open     = {take & state_armed, alloc_data};

    // The capture and the selector see ARM_CLEAR in the cycle after the
    // request. It is applied here one cycle later, when their takes and
    // discards of that cycle arrive and win over the cancel.
    wire [OCC_ENTRIES-1:8] cancel   = {ARM_LIMIT{clear_apply}} & state_armed & ~take & ~discard[OCC_ENTRIES-1:8];

    // The selector refuses these entries in the cycle they are freed
    assign entry_cancel = cancel;
    wire [OCC_ENTRIES-1:8] srs_open = kind_srs & (state_armed | state_filling | state_discarded);
    wire [OCC_ENTRIES-1:0] starting = {OCC_ENTRIES{dispatch_start}} & grant;

    // ------------------------------------------------------------------
    // Arm validation
    // ------------------------------------------------------------------

    // Entries being written this cycle are not yet marked
    wire [7:0]             data_usable = state_free[7:0] & ~alloc_data;
    wire [OCC_ENTRIES-1:8] arm_usable  = state_free[OCC_ENTRIES-1:8] & ~arm_alloc;

    reg [OCC_ENTRIES-1:8] duplicate;

    always @(*) begin
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1)
            duplicate[e] = srs_open[e] & (entry_payload[30*e +: 9] == arm_word[8:0]);
    end

    wire prach_busy = |(kind_prach & (state_armed | state_filling | state_discarded));
    wire room       = live_armed < ARM_LIMIT;

    wire prach_valid = (arm_start <= 14'd12799) & ~prach_busy;
    wire srs_valid   = (arm_slot <= 5'd19)
                     & (arm_symbol <= 4'd13)
                     & (arm_comb4 | ~arm_offset)
                     & (arm_count != 9'd0)
                     & (arm_end <= 10'd273)
                     & (arm_comb4 | (arm_count <= 9'd170))
                     & ~|duplicate;
    wire arm_accept  = arm_pending & room & (arm_srs ? srs_valid : prach_valid);

    // Arms take the highest usable arm entry, data sections the lowest
    // usable data entry
    wire [OCC_ENTRIES-1:8] arm_higher;
    wire [7:0]             data_lower;

    generate
        for (i = DATA_ENTRIES; i < OCC_ENTRIES; i = i + 1) begin : g_arm_usable
            if (i == OCC_ENTRIES - 1) begin : g_top
                assign arm_higher[i] = 1'b0;
            end else begin : g_below
                assign arm_higher[i] = |arm_usable[OCC_ENTRIES-1:i+1];
            end
        end
        for (i = 0; i < DATA_ENTRIES; i = i + 1) begin : g_data_usable
            if (i == 0) begin : g_bottom
                assign data_lower[i] = 1'b0;
            end else begin : g_above
                assign data_lower[i] = |data_usable[i-1:0];
            end
        end
    endgenerate

    wire [OCC_ENTRIES-1:8] arm_pick = arm_usable & ~arm_higher;

    reg [4:0] arm_index;

    always @(*) begin
        arm_index = 5'd0;
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1)
            arm_index = arm_index | ({5{arm_pick[e]}} & e[4:0]);
        entry_free_pick = data_usable & ~data_lower;
    end

    // The checked arm is written one cycle later and answered with it
    reg       arm_ok;
    reg [4:0] arm_entry;

    always @(posedge core_clk) begin
        if (core_rst) begin
            arm_ok       <= 1'b0;
            arm_done     <= 1'b0;
            arm_accepted <= 1'b0;
            prach_load   <= 1'b0;
            arm_checked  <= 1'b0;
        end else begin
            arm_checked  <= arm_pending;
            arm_ok       <= arm_accept;
            arm_done     <= arm_checked;
            arm_accepted <= arm_ok;
            prach_load   <= arm_ok & ~arm_srs;
        end
    end

    always @(posedge core_clk) begin
        if (arm_pending)
            arm_entry <= arm_index;
    end

    always @(*) begin
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1)
            arm_alloc[e] = arm_ok & (arm_entry == e[4:0]);
    end

    // The arm word holds until the next request, which waits for arm_done
    assign prach_start = arm_start;
    assign prach_entry = arm_entry;

    // ------------------------------------------------------------------
    // Data entries
    // ------------------------------------------------------------------

    // Bank numbers of this cycle's takes
    wire [2:0] fft_take_index = {|fft_take_bank[7:4], |{fft_take_bank[7:6], fft_take_bank[3:2]}, |{fft_take_bank[7], fft_take_bank[5], fft_take_bank[3], fft_take_bank[1]}};
    wire [2:0] dfe_take_index = {|dfe_take_bank[7:4], |{dfe_take_bank[7:6], dfe_take_bank[3:2]}, |{dfe_take_bank[7], dfe_take_bank[5], dfe_take_bank[3], dfe_take_bank[1]}};

    genvar g;
    generate
        for (g = 0; g < DATA_ENTRIES; g = g + 1) begin : g_data
            reg [2:0]  state;
            reg [29:0] payload;
            reg [2:0]  bank;

            always @(posedge core_clk) begin
                if (core_rst) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE:
                            if (alloc_data[g])
                                state <= FILLING;
                        FILLING:
                            if (discard[g])
                                state <= FREE;
                            else if (done_data[g])
                                state <= READY;
                        READY:
                            if (starting[g])
                                state <= SENDING;
                        default:
                            if (release_entry[g])
                                state <= FREE;
                    endcase
                end
            end

            // Section description and its one bank, both taken at the
            // first sample
            wire entry_clk;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (alloc_data[g]),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                payload <= fft_alloc_payload;
                bank    <= fft_take_index;
            end

            assign owned[8*g+7:8*g]       = 8'd1 << bank;
            assign state_free[g]          = state == FREE;
            assign state_ready[g]         = state == READY;
            assign kinds[2*g+1:2*g]       = KIND_DATA;
            assign payloads[30*g+29:30*g] = payload;

            // Dispatch reads the bank under the section's stream
            assign banks[12*g+11:12*g] = {4{bank}};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Arm entries
    // ------------------------------------------------------------------

    generate
        for (g = DATA_ENTRIES; g < OCC_ENTRIES; g = g + 1) begin : g_arm
            reg [2:0]  state;
            reg        srs;
            reg [29:0] payload;
            reg        shared;
            reg [3:0]  bank_valid;
            reg [11:0] bank;
            reg [3:0]  done;

            // Stream done events from both sides
            wire [3:0] done_now = ({4{done_dfe[g]}} & (4'd1 << dfe_done_stream))
                                | ({4{done_fft[g]}} & (4'd1 << fft_done_stream));
            wire       complete = |done_now & &(done | done_now);

            always @(posedge core_clk) begin
                if (core_rst) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE:
                            if (arm_alloc[g])
                                state <= ARMED;
                        ARMED:
                            if (cancel[g])
                                state <= FREE;
                            else if (discard[g])
                                state <= DISCARDED;
                            else if (take[g])
                                state <= FILLING;
                        FILLING:
                            if (discard[g])
                                state <= DISCARDED;
                            else if (complete)
                                state <= READY;
                        READY:
                            if (starting[g])
                                state <= SENDING;
                        SENDING:
                            if (release_entry[g])
                                state <= FREE;
                        default:
                            if (complete)
                                state <= FREE;
                    endcase
                end
            end

            always @(posedge core_clk) begin
                if (arm_alloc[g])
                    done <= 4'd0;
                else
                    done <= done | done_now;
            end

            // Occasion description
            wire entry_clk;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (arm_alloc[g]),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                srs     <= arm_srs;
                payload <= arm_payload;
                shared  <= arm_srs & arm_shared;
            end

            // Banks held per stream, a shared bank under both streams
            wire [1:0] take_stream  = take_fft[g] ? fft_take_stream : dfe_take_stream;
            wire [2:0] take_index   = take_fft[g] ? fft_take_index : dfe_take_index;
            wire [3:0] take_own     = 4'd1 << take_stream;
            wire [3:0] take_pair    = 4'd1 << (take_stream ^ 2'd1);
            wire [3:0] take_streams = take_own | ({4{take_fft[g] & fft_take_shared}} & take_pair);

            always @(posedge core_clk) begin
                if (core_rst)
                    bank_valid <= 4'd0;
                else if (arm_alloc[g])
                    bank_valid <= 4'd0;
                else if (take[g])
                    bank_valid <= bank_valid | take_streams;
            end

            integer s;

            always @(posedge core_clk) begin
                for (s = 0; s < 4; s = s + 1) begin
                    if (take[g] & take_streams[s])
                        bank[3*s +: 3] <= take_index;
                end
            end

            assign owned[8*g+7:8*g] = ({8{bank_valid[0]}} & (8'd1 << bank[2:0]))
                                    | ({8{bank_valid[1]}} & (8'd1 << bank[5:3]))
                                    | ({8{bank_valid[2]}} & (8'd1 << bank[8:6]))
                                    | ({8{bank_valid[3]}} & (8'd1 << bank[11:9]));

            assign state_free[g]      = state == FREE;
            assign state_ready[g]     = state == READY;
            assign state_armed[g]     = state == ARMED;
            assign state_filling[g]   = state == FILLING;
            assign state_discarded[g] = state == DISCARDED;
            assign kind_prach[g]      = ~srs;
            assign kind_srs[g]        = srs;

            assign kinds[2*g+1:2*g]             = {1'b0, srs};
            assign payloads[30*g+29:30*g]       = payload;
            assign banks[12*g+11:12*g]          = bank;
            assign entry_payload[30*g+29:30*g]  = payload;
            assign entry_shared[g]              = shared;
            assign entry_bank_valid[4*g+3:4*g]  = bank_valid;
            assign entry_bank[12*g+11:12*g]     = bank;
        end
    endgenerate

    assign entry_srs_open  = srs_open;
    assign entry_armed     = state_armed;
    assign entry_discarded = state_discarded;
    assign entry_idle      = state_free[OCC_ENTRIES-1:8];

    // ------------------------------------------------------------------
    // Bank pool
    // ------------------------------------------------------------------

    reg [7:0] free_mask;
    reg [7:0] discard_release;

    always @(*) begin
        discard_release = 8'd0;
        for (e = 0; e < OCC_ENTRIES; e = e + 1)
            discard_release = discard_release | ({8{discard[e]}} & owned[8*e +: 8]);
    end

    // Banks taken this cycle leave the view at once
    wire [7:0] takes = ({8{dfe_take_valid}} & dfe_take_bank) | ({8{fft_take_valid}} & fft_take_bank);

    assign bank_free = free_mask & ~takes;

    always @(posedge core_clk) begin
        if (core_rst)
            free_mask <= 8'hff;
        else
            free_mask <= bank_free | bank_release | discard_release;
    end

    // ------------------------------------------------------------------
    // Age matrix
    // ------------------------------------------------------------------

    // older[i][j] is set when entry i opened before entry j. Only i < j is
    // stored. A PRACH window and an FFT occasion opening together are
    // ordered PRACH first.
    wire [OCC_ENTRIES*OCC_ENTRIES-1:0] older;
    wire age_clk;

    prax_clock_gate u_age_gate (
        .clk         (core_clk),
        .enable      (dfe_take_valid | fft_take_valid),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (age_clk)
    );

    generate
        for (i = 0; i < OCC_ENTRIES; i = i + 1) begin : g_row
            for (j = 0; j < OCC_ENTRIES; j = j + 1) begin : g_column
                if (i < j && i < DATA_ENTRIES) begin : g_data_pair
                    reg bit_older;

                    // A data section opens alone or together with a PRACH
                    // window, which is then the older, so the opening of
                    // entry i alone decides.
                    always @(posedge age_clk) begin
                        if (open[i])
                            bit_older <= 1'b0;
                        else if (open[j])
                            bit_older <= 1'b1;
                    end

                    assign older[OCC_ENTRIES*i+j] = bit_older;
                    assign older[OCC_ENTRIES*j+i] = ~bit_older;
                end else if (i < j) begin : g_arm_pair
                    reg bit_older;

                    always @(posedge age_clk) begin
                        if (open[i] & open[j])
                            bit_older <= open_dfe[i];
                        else if (open[i])
                            bit_older <= 1'b0;
                        else if (open[j])
                            bit_older <= 1'b1;
                    end

                    assign older[OCC_ENTRIES*i+j] = bit_older;
                    assign older[OCC_ENTRIES*j+i] = ~bit_older;
                end else if (i == j) begin : g_self
                    assign older[OCC_ENTRIES*i+j] = 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Ready selection
    // ------------------------------------------------------------------

    generate
        for (i = 0; i < OCC_ENTRIES; i = i + 1) begin : g_grant
            assign grant[i] = state_ready[i] & &(~state_ready | older[OCC_ENTRIES*i +: OCC_ENTRIES]);
        end
    endgenerate

    assign ready_valid = |state_ready;

    always @(*) begin
        ready_entry   = 5'd0;
        ready_kind    = 2'd0;
        ready_payload = 30'd0;
        ready_shared  = 1'b0;
        ready_bank    = 12'd0;
        for (e = 0; e < OCC_ENTRIES; e = e + 1) begin
            ready_entry   = ready_entry   | ({5{grant[e]}} & e[4:0]);
            ready_kind    = ready_kind    | ({2{grant[e]}} & kinds[2*e +: 2]);
            ready_payload = ready_payload | ({30{grant[e]}} & payloads[30*e +: 30]);
            ready_bank    = ready_bank    | ({12{grant[e]}} & banks[12*e +: 12]);
        end
        for (e = DATA_ENTRIES; e < OCC_ENTRIES; e = e + 1)
            ready_shared = ready_shared | (grant[e] & entry_shared[e]);
    end

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    // Entries are counted in groups of eight, and the groups summed in
    // the next cycle. The data entries make up the first group, so the
    // armed count is the sum of the other groups.
    localparam GROUPS = (OCC_ENTRIES + 7) / 8;

    wire [OCC_ENTRIES-1:0] live_entries = ~state_free;
    wire [8*GROUPS-1:0]    live_bits    = live_entries;

    reg [4*GROUPS-1:0] group_live_count;
    reg [4*GROUPS-1:0] group_live;
    reg [7:0]          count_live;
    reg [7:0]          count_armed;
    reg [3:0]          count_free;

    integer k;

    always @(*) begin
        for (e = 0; e < GROUPS; e = e + 1) begin
            group_live_count[4*e +: 4] = 4'd0;
            for (k = 0; k < 8; k = k + 1)
                group_live_count[4*e +: 4] = group_live_count[4*e +: 4] + {3'd0, live_bits[8*e+k]};
        end
    end

    always @(*) begin
        count_live  = {4'd0, group_live[3:0]};
        count_armed = 8'd0;
        for (e = 1; e < GROUPS; e = e + 1) begin
            count_live  = count_live  + {4'd0, group_live[4*e +: 4]};
            count_armed = count_armed + {4'd0, group_live[4*e +: 4]};
        end
        count_free = 4'd0;
        for (e = 0; e < 8; e = e + 1)
            count_free = count_free + {3'd0, free_mask[e]};
    end

    always @(posedge core_clk) begin
        group_live <= group_live_count;
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            live_total <= 8'd0;
            live_armed <= 8'd0;
            free_banks <= 4'd8;
        end else begin
            live_total <= count_live;
            live_armed <= count_armed;
            free_banks <= count_free;
        end
    end

endmodule
