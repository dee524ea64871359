// ----------------------------------------------------------------------
// prax_cic.v    CIC decimator, order 5, by 24, four streams
// ----------------------------------------------------------------------

module prax_cic (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        scan_en,

    input  wire        mix_valid,
    input  wire [1:0]  mix_stream,
    input  wire        mix_first,
    input  wire [15:0] mix_i,
    input  wire [15:0] mix_q,

    output reg         cic_valid,
    output reg  [1:0]  cic_stream,
    output reg  [31:0] cic_sample,
    output reg         cic_last,
    output reg         cic_restart,
    output reg         cic_frame
);

    // State words hold Q in bits 77:39 and I in bits 38:0. Each
    // integrator is split into a low part of 20 bits and a high part of
    // 19 bits, and the high part runs one cycle behind with the low part's
    // carry, so that no 39-bit carry chain fits in one cycle.
    localparam WIDTH = 39;
    localparam WORD  = 2 * WIDTH;
    localparam LOW   = 20;
    localparam HIGH  = WIDTH - LOW;

    genvar stage;
    genvar stream;

    // ------------------------------------------------------------------
    // Group count
    // ------------------------------------------------------------------

    wire [27:0] count_bank;
    reg  [3:0]  restart_pending;
    reg  [3:0]  frame_pending;
    reg  [3:0]  integrator_fresh;

    // A frame-first sample always opens a group, so its count is 0
    wire [6:0]  count_current = count_bank[7 * mix_stream +: 7];
    wire [6:0]  sample_count  = mix_first ? 7'd0 : count_current;
    wire [6:0]  count_next    = (sample_count == 7'd95) ? 7'd0 : sample_count + 7'd1;
    wire [6:0]  count_load    = core_rst ? 7'd0 : count_next;
    wire        realign       = mix_first & (count_current != 7'd0);

    wire        sample_output = (sample_count == 7'd23) |
                                (sample_count == 7'd47) |
                                (sample_count == 7'd71) |
                                (sample_count == 7'd95);
    wire        sample_last   = (sample_count == 7'd95);

    // The integrators are not reset. A stream's first sample after reset
    // starts them from zero, as a realigning sample does.
    wire        sample_clear  = realign | integrator_fresh[mix_stream];

    always @(posedge core_clk) begin
        if (core_rst) begin
            restart_pending  <= 4'b0000;
            frame_pending    <= 4'b0000;
            integrator_fresh <= 4'b1111;
        end else if (mix_valid) begin
            if (realign)
                restart_pending[mix_stream] <= 1'b1;
            else if (sample_output)
                restart_pending[mix_stream] <= 1'b0;
            if (mix_first)
                frame_pending[mix_stream] <= 1'b1;
            else if (sample_last)
                frame_pending[mix_stream] <= 1'b0;
            integrator_fresh[mix_stream] <= 1'b0;
        end
    end

    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_count
            wire      count_clk;
            reg [6:0] count;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (mix_valid & (mix_stream == stream)),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                count <= count_load;
            end

            assign count_bank[7 * stream +: 7] = count;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stage controls
    // ------------------------------------------------------------------

    // Each stage gets its stream as two registered one-hot codes, one for
    // its clock gates and one for its state select. A clearing sample has
    // an all-zero select, so its stages read zero state.
    wire [3:0]  mix_select = 4'b0001 << mix_stream;

    // Step k holds the controls of stage k's low part and of stage
    // k - 1's high part, which runs one cycle later.
    reg  [23:0] stage_write;
    reg  [23:0] stage_select;
    reg  [5:0]  stage_output;
    reg  [5:0]  stage_last;
    reg  [5:0]  stage_restart;
    reg  [5:0]  stage_frame;
    reg  [31:0] input_sample;
    reg  [1:0]  input_sign;

    always @(posedge core_clk) begin
        if (core_rst)
            stage_write <= 24'd0;
        else
            stage_write <= {stage_write[19:0], mix_select & {4{mix_valid}}};
    end

    always @(posedge core_clk) begin
        stage_select  <= {stage_select[19:0], mix_select & {4{~sample_clear}}};
        stage_output  <= {stage_output[4:0], sample_output};
        stage_last    <= {stage_last[4:0], sample_last};
        stage_restart <= {stage_restart[4:0], restart_pending[mix_stream]};
        stage_frame   <= {stage_frame[4:0], frame_pending[mix_stream]};
        input_sample  <= {mix_q, mix_i};
        input_sign    <= {input_sample[31], input_sample[15]};
    end

    // ------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------

    // Stage k adds the new sum of stage k - 1 for the same sample, held in
    // a pipeline register, to its own state for that stream. Each part
    // reads and writes its state in one cycle, so back-to-back samples of
    // one stream need no stall. Low words hold {Q, I} of the low parts and
    // high words {Q, I} of the high parts.
    wire [2*LOW-1:0]     last_low;
    wire [2*HIGH-1:0]    last_high;
    wire [20*2*LOW-1:0]  low_bank;
    wire [20*2*HIGH-1:0] high_bank;
    wire [4*2*LOW-1:0]   chain_low_bank;
    wire [4*2*HIGH-1:0]  chain_high_bank;

    generate
        for (stage = 0; stage < 5; stage = stage + 1) begin : g_stage
            wire [3:0]        low_select  = stage_select[4 * stage +: 4];
            wire [3:0]        low_write   = stage_write[4 * stage +: 4];
            wire [3:0]        high_select = stage_select[4 * (stage + 1) +: 4];
            wire [3:0]        high_write  = stage_write[4 * (stage + 1) +: 4];
            wire [2*LOW-1:0]  low_state   = ({2*LOW{low_select[0]}} & low_bank[2 * LOW * (4 * stage + 0) +: 2 * LOW]) |
                                            ({2*LOW{low_select[1]}} & low_bank[2 * LOW * (4 * stage + 1) +: 2 * LOW]) |
                                            ({2*LOW{low_select[2]}} & low_bank[2 * LOW * (4 * stage + 2) +: 2 * LOW]) |
                                            ({2*LOW{low_select[3]}} & low_bank[2 * LOW * (4 * stage + 3) +: 2 * LOW]);
            wire [2*HIGH-1:0] high_state  = ({2*HIGH{high_select[0]}} & high_bank[2 * HIGH * (4 * stage + 0) +: 2 * HIGH]) |
                                            ({2*HIGH{high_select[1]}} & high_bank[2 * HIGH * (4 * stage + 1) +: 2 * HIGH]) |
                                            ({2*HIGH{high_select[2]}} & high_bank[2 * HIGH * (4 * stage + 2) +: 2 * HIGH]) |
                                            ({2*HIGH{high_select[3]}} & high_bank[2 * HIGH * (4 * stage + 3) +: 2 * HIGH]);
            wire [2*LOW-1:0]  low_addend;
            wire [2*HIGH-1:0] high_addend;

            if (stage == 0) begin : g_input
                assign low_addend  = {{(LOW - 16){input_sample[31]}}, input_sample[31:16],
                                      {(LOW - 16){input_sample[15]}}, input_sample[15:0]};
                assign high_addend = {{HIGH{input_sign[1]}}, {HIGH{input_sign[0]}}};
            end else begin : g_chain
                assign low_addend  = chain_low_bank[2 * LOW * (stage - 1) +: 2 * LOW];
                assign high_addend = chain_high_bank[2 * HIGH * (stage - 1) +: 2 * HIGH];
            end

            // Low parts with their carries out
            wire [LOW:0]    low_sum_i = {1'b0, low_state[LOW-1:0]} + {1'b0, low_addend[LOW-1:0]};
            wire [LOW:0]    low_sum_q = {1'b0, low_state[2*LOW-1:LOW]} + {1'b0, low_addend[2*LOW-1:LOW]};
            reg  [1:0]      carry;

            always @(posedge core_clk) begin
                carry <= {low_sum_q[LOW], low_sum_i[LOW]};
            end

            // High parts, one cycle later
            wire [HIGH-1:0] high_sum_i = high_state[HIGH-1:0] + high_addend[HIGH-1:0] + {{(HIGH - 1){1'b0}}, carry[0]};
            wire [HIGH-1:0] high_sum_q = high_state[2*HIGH-1:HIGH] + high_addend[2*HIGH-1:HIGH] + {{(HIGH - 1){1'b0}}, carry[1]};

            wire [2*LOW-1:0]  low_sum  = {low_sum_q[LOW-1:0], low_sum_i[LOW-1:0]};
            wire [2*HIGH-1:0] high_sum = {high_sum_q, high_sum_i};

            if (stage < 4) begin : g_chain_register
                reg [2*LOW-1:0]  chain_low;
                reg [2*HIGH-1:0] chain_high;

                always @(posedge core_clk) begin
                    chain_low  <= low_sum;
                    chain_high <= high_sum;
                end

                assign chain_low_bank[2 * LOW * stage +: 2 * LOW]    = chain_low;
                assign chain_high_bank[2 * HIGH * stage +: 2 * HIGH] = chain_high;
            end else begin : g_last
                reg [2*LOW-1:0] low_held;

                always @(posedge core_clk) begin
                    low_held <= low_sum;
                end

                assign last_low  = low_held;
                assign last_high = high_sum;
            end

            for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
                wire              low_clk;
                wire              high_clk;
                reg  [2*LOW-1:0]  integrator_low;
                reg  [2*HIGH-1:0] integrator_high;

                prax_clock_gate u_low_gate (
                    .clk         (core_clk),
                    .enable      (low_write[stream]),
                    .test_enable (scan_en),
                    .reset       (core_rst),
                    .gated_clk   (low_clk)
                );

                prax_clock_gate u_high_gate (
                    .clk         (core_clk),
                    .enable      (high_write[stream]),
                    .test_enable (scan_en),
                    .reset       (core_rst),
                    .gated_clk   (high_clk)
                );

                always @(posedge low_clk) begin
                    integrator_low <= low_sum;
                end

                always @(posedge high_clk) begin
                    integrator_high <= high_sum;
                end

                assign low_bank[2 * LOW * (4 * stage + stream) +: 2 * LOW]     = integrator_low;
                assign high_bank[2 * HIGH * (4 * stage + stream) +: 2 * HIGH] = integrator_high;
            end
        end
    endgenerate

    wire [WORD-1:0] last_sum = {last_high[2*HIGH-1:HIGH], last_low[2*LOW-1:LOW],
                                last_high[HIGH-1:0], last_low[LOW-1:0]};

    // ------------------------------------------------------------------
    // Output slots
    // ------------------------------------------------------------------

    // One slot per stream is enough. The comb takes a slot within 20
    // cycles, and a stream's outputs are at least 24 samples apart.
    wire [3:0]        capture_write = stage_write[23:20] & {4{stage_output[5]}};
    wire [4*WORD-1:0] slot_bank;
    wire [11:0]       slot_tag_bank;
    reg  [3:0]        slot_valid;

    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_slot
            wire            slot_clk;
            reg  [WORD-1:0] slot;
            reg  [2:0]      slot_tag;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (capture_write[stream]),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot     <= last_sum;
                slot_tag <= {stage_frame[5], stage_restart[5], stage_last[5]};
            end

            assign slot_bank[WORD * stream +: WORD] = slot;
            assign slot_tag_bank[3 * stream +: 3]   = slot_tag;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Comb scheduling
    // ------------------------------------------------------------------

    reg        comb_busy;
    reg [2:0]  comb_phase;
    reg [1:0]  comb_stream;

    wire       comb_free   = ~comb_busy | (comb_phase == 3'd5);
    wire       pick        = comb_free & (|slot_valid);
    wire [1:0] pick_stream = slot_valid[0] ? 2'd0 :
                             slot_valid[1] ? 2'd1 :
                             slot_valid[2] ? 2'd2 : 2'd3;
    wire [3:0] pick_select = 4'b0001 << pick_stream;

    always @(posedge core_clk) begin
        if (core_rst) begin
            comb_busy  <= 1'b0;
            comb_phase <= 3'd0;
        end else if (pick) begin
            comb_busy  <= 1'b1;
            comb_phase <= 3'd1;
        end else if (comb_phase == 3'd5) begin
            comb_busy  <= 1'b0;
            comb_phase <= 3'd0;
        end else if (comb_busy) begin
            comb_phase <= comb_phase + 3'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst)
            slot_valid <= 4'b0000;
        else
            slot_valid <= (slot_valid & ~(pick_select & {4{pick}})) | capture_write;
    end

    // ------------------------------------------------------------------
    // Combs
    // ------------------------------------------------------------------

    // Each stream keeps its five comb delays as a ring that turns once per
    // output. The head is the delay of the current stage, and the value
    // entering that stage is written at the tail.
    wire [4*WORD-1:0] head_bank;
    reg  [WORD-1:0]   comb_work;
    reg  [3:0]        comb_fresh;
    reg               comb_restart;
    reg               comb_load;
    reg  [3:0]        comb_select;
    reg  [3:0]        comb_head;

    // The delays are not reset. Until a stream's first turn after reset has
    // written all five, its head reads as zero.
    always @(posedge core_clk) begin
        if (core_rst)
            comb_fresh <= 4'b1111;
        else if (comb_phase == 3'd5)
            comb_fresh[comb_stream] <= 1'b0;
    end

    // The head select is fixed for a whole turn when the slot is picked.
    // A turn that follows a realignment also sees zero delays.
    wire pick_zero = comb_fresh[pick_stream] | slot_tag_bank[3 * pick_stream + 1];

    always @(posedge core_clk) begin
        if (core_rst)
            comb_load <= 1'b0;
        else
            comb_load <= pick;
    end

    always @(posedge core_clk) begin
        if (pick) begin
            comb_stream <= pick_stream;
            comb_select <= pick_select;
            comb_head   <= pick_select & {4{~pick_zero}};
        end
    end

    wire [2:0]        slot_tag_current = slot_tag_bank[3 * comb_stream +: 3];
    wire [WORD-1:0]   slot_current     = ({WORD{comb_select[0]}} & slot_bank[WORD * 0 +: WORD]) |
                                         ({WORD{comb_select[1]}} & slot_bank[WORD * 1 +: WORD]) |
                                         ({WORD{comb_select[2]}} & slot_bank[WORD * 2 +: WORD]) |
                                         ({WORD{comb_select[3]}} & slot_bank[WORD * 3 +: WORD]);
    wire [WORD-1:0]   head_current     = ({WORD{comb_head[0]}} & head_bank[WORD * 0 +: WORD]) |
                                         ({WORD{comb_head[1]}} & head_bank[WORD * 1 +: WORD]) |
                                         ({WORD{comb_head[2]}} & head_bank[WORD * 2 +: WORD]) |
                                         ({WORD{comb_head[3]}} & head_bank[WORD * 3 +: WORD]);
    wire [WORD-1:0]   comb_operand     = comb_load ? slot_current : comb_work;
    wire [WIDTH-1:0]  difference_i     = comb_operand[WIDTH-1:0] - head_current[WIDTH-1:0];
    wire [WIDTH-1:0]  difference_q     = comb_operand[WORD-1:WIDTH] - head_current[WORD-1:WIDTH];

    always @(posedge core_clk) begin
        comb_work <= {difference_q, difference_i};
    end

    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_comb
            wire            comb_clk;
            reg  [WORD-1:0] delay_0;
            reg  [WORD-1:0] delay_1;
            reg  [WORD-1:0] delay_2;
            reg  [WORD-1:0] delay_3;
            reg  [WORD-1:0] delay_4;

            prax_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (comb_busy & comb_select[stream]),
                .test_enable (scan_en),
                .reset       (core_rst),
                .gated_clk   (comb_clk)
            );

            always @(posedge comb_clk) begin
                delay_0 <= delay_1;
                delay_1 <= delay_2;
                delay_2 <= delay_3;
                delay_3 <= delay_4;
                delay_4 <= comb_operand;
            end

            assign head_bank[WORD * stream +: WORD] = delay_0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Rounding and output
    // ------------------------------------------------------------------

    reg        comb_last;
    reg        comb_frame;
    reg        done_valid;
    reg [1:0]  done_stream;
    reg        done_last;
    reg        done_restart;
    reg        done_frame;


    always @(posedge core_clk) begin
        if (comb_phase == 3'd1) begin
            comb_last    <= slot_tag_current[0];
            comb_restart <= slot_tag_current[1];
            comb_frame   <= slot_tag_current[2];
        end
    end

    always @(posedge core_clk) begin
        if (core_rst)
            done_valid <= 1'b0;
        else
            done_valid <= (comb_phase == 3'd5);
    end

    always @(posedge core_clk) begin
        done_stream  <= comb_stream;
        done_last    <= comb_last;
        done_restart <= comb_restart;
        done_frame   <= comb_frame;
    end

    // The gain of 24^5 keeps bits 38:23 inside 16 bits after rounding, so
    // no saturation is needed.
    wire        round_i     = comb_work[22] & ((|comb_work[21:0]) | comb_work[23]);
    wire        round_q     = comb_work[WIDTH + 22] & ((|comb_work[WIDTH + 21:WIDTH]) | comb_work[WIDTH + 23]);
    wire [15:0] rounded_i   = comb_work[38:23] + {15'd0, round_i};
    wire [15:0] rounded_q   = comb_work[WIDTH + 38:WIDTH + 23] + {15'd0, round_q};

    always @(posedge core_clk) begin
        if (core_rst)
            cic_valid <= 1'b0;
        else
            cic_valid <= done_valid;
    end

    always @(posedge core_clk) begin
        cic_stream  <= done_stream;
        cic_last    <= done_last;
        cic_restart <= done_restart;
        cic_frame   <= done_frame;
        cic_sample  <= {rounded_q, rounded_i};
    end

endmodule
