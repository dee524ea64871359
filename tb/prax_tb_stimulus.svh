// ----------------------------------------------------------------------
// prax_tb_stimulus.svh    DFE, FFT and disp_tready drivers
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Sample generator
  // ----------------------------------------------------------------------

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;

    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Q in bits 31:16 and I in bits 15:0, each arithmetically shifted
  function automatic logic [31:0] sample_from(input logic [31:0] r, input logic [3:0] shift);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    in_phase   = $signed(r[15:0]) >>> shift;
    quadrature = $signed(r[31:16]) >>> shift;
    return {quadrature, in_phase};
  endfunction

  // ----------------------------------------------------------------------
  // DFE driver
  // ----------------------------------------------------------------------

  // A step offers its streams in order, one sample a cycle. A step that
  // reseeds starts a segment with new generators.
  typedef struct packed {
    int               rounds;
    int               release_fft_at;
    logic [2:0]       order_length;
    logic [3:0][1:0]  order;
    logic             frame_start;
    logic             reseed;
    logic [3:0]       constant;
    logic [3:0][31:0] seed;
    logic [3:0][3:0]  shift;
    logic [3:0][31:0] constant_sample;
  } dfe_step_t;

  localparam int    DFE_STEPS          = 16;
  localparam int    UNTIL_CUT          = -1;

  dfe_step_t        dfe_steps [DFE_STEPS];
  int               dfe_step_head      = 0;
  int               dfe_step_tail      = 0;
  dfe_step_t        dfe_current        = '0;
  bit               dfe_busy           = 1'b0;
  bit               dfe_cut            = 1'b0;
  int               dfe_position       = 0;
  int               dfe_round          = 0;
  int               dfe_step_samples   = 0;
  longint           dfe_offered        = 0;
  longint           dfe_hold_until     = 0;
  logic [3:0][31:0] dfe_state          = '0;
  logic [3:0][3:0]  dfe_shift          = '0;
  logic [3:0]       dfe_constant       = '0;
  logic [3:0][31:0] dfe_constant_value = '0;

  function automatic dfe_step_t dfe_round_robin(input int rounds, input logic [31:0] seed_base,
                                                input logic [3:0][3:0] shift, input bit frame_start);
    dfe_step_t step;

    step                = '0;
    step.rounds         = rounds;
    step.release_fft_at = -1;
    step.order_length   = 3'd4;
    step.order          = {2'd3, 2'd2, 2'd1, 2'd0};
    step.frame_start    = frame_start;
    step.reseed         = 1'b1;
    step.shift          = shift;
    for (int s = 0; s < 4; s++)
      step.seed[s] = seed_base + s;
    return step;
  endfunction

  function automatic void dfe_push(input dfe_step_t step);
    dfe_steps[dfe_step_tail % DFE_STEPS] = step;
    dfe_step_tail++;
  endfunction

  function automatic void drive_dfe();
    logic [1:0]  stream;
    logic [31:0] sample;

    dfe_valid       = 1'b0;
    dfe_frame_start = 1'b0;
    if (dfe_cut) begin
      dfe_busy = 1'b0;
      dfe_cut  = 1'b0;
    end
    if (!dfe_busy && core_edge < dfe_hold_until)
      return;

    // next step
    if (!dfe_busy && dfe_step_head != dfe_step_tail) begin
      dfe_current      = dfe_steps[dfe_step_head % DFE_STEPS];
      dfe_step_head++;
      dfe_busy         = 1'b1;
      dfe_position     = 0;
      dfe_round        = 0;
      dfe_step_samples = 0;
      if (dfe_current.reseed) begin
        dfe_state          = dfe_current.seed;
        dfe_shift          = dfe_current.shift;
        dfe_constant       = dfe_current.constant;
        dfe_constant_value = dfe_current.constant_sample;
      end
    end
    if (!dfe_busy)
      return;

    if (dfe_step_samples == dfe_current.release_fft_at)
      fft_released = 1'b1;

    // sample
    stream = dfe_current.order[dfe_position];
    if (dfe_constant[stream]) begin
      sample = dfe_constant_value[stream];
    end else begin
      dfe_state[stream] = xorshift32(dfe_state[stream]);
      sample            = sample_from(dfe_state[stream], dfe_shift[stream]);
    end
    dfe_valid       = 1'b1;
    dfe_stream      = stream;
    dfe_i           = sample[15:0];
    dfe_q           = sample[31:16];
    dfe_frame_start = dfe_current.frame_start && dfe_step_samples == 0;

    // position
    dfe_step_samples++;
    dfe_offered++;
    dfe_position++;
    if (dfe_position == int'(dfe_current.order_length)) begin
      dfe_position = 0;
      dfe_round++;
      if (dfe_round == dfe_current.rounds)
        dfe_busy = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // FFT driver
  // ----------------------------------------------------------------------

  // An entry is one stream's run of subcarriers. Each stream keeps one
  // generator for the whole run.
  typedef struct packed {
    int         count;
    logic [1:0] stream;
    logic [4:0] slot;
    logic [3:0] symbol;
    logic       start;
  } fft_entry_t;

  localparam int    FFT_ENTRIES    = 512;

  fft_entry_t       fft_entries [FFT_ENTRIES];
  int               fft_entry_head = 0;
  int               fft_entry_tail = 0;
  fft_entry_t       fft_current    = '0;
  bit               fft_busy       = 1'b0;
  bit               fft_released   = 1'b1;
  int               fft_position   = 0;
  int               fft_every      = 1;
  int               fft_gap        = 0;
  longint           fft_offered    = 0;
  longint           fft_hold_until = 0;
  logic [3:0][31:0] fft_state      = '0;

  function automatic void fft_seed(input logic [31:0] seed_base);
    for (int s = 0; s < 4; s++)
      fft_state[s] = seed_base + s;
  endfunction

  function automatic void fft_push(input logic [1:0] stream, input logic [4:0] slot, input logic [3:0] symbol,
                                   input int count, input bit start = 1'b1);
    fft_entry_t entry;

    entry.count  = count;
    entry.stream = stream;
    entry.slot   = slot;
    entry.symbol = symbol;
    entry.start  = start;
    fft_entries[fft_entry_tail % FFT_ENTRIES] = entry;
    fft_entry_tail++;
  endfunction

  function automatic void fft_push_symbol(input logic [4:0] slot, input logic [3:0] symbol, input int count = 3276);
    for (int s = 0; s < 4; s++)
      fft_push(2'(s), slot, symbol, count);
  endfunction

  function automatic void drive_fft();
    logic [31:0] sample;

    fft_valid        = 1'b0;
    fft_symbol_start = 1'b0;
    if (!fft_released)
      return;
    if (fft_gap > 0) begin
      fft_gap--;
      return;
    end
    if (!fft_busy && core_edge < fft_hold_until)
      return;

    // next entry
    if (!fft_busy && fft_entry_head != fft_entry_tail) begin
      fft_current  = fft_entries[fft_entry_head % FFT_ENTRIES];
      fft_entry_head++;
      fft_busy     = 1'b1;
      fft_position = 0;
    end
    if (!fft_busy)
      return;

    // subcarrier
    fft_state[fft_current.stream] = xorshift32(fft_state[fft_current.stream]);
    sample           = sample_from(fft_state[fft_current.stream], 4'd0);
    fft_valid        = 1'b1;
    fft_stream       = fft_current.stream;
    fft_i            = sample[15:0];
    fft_q            = sample[31:16];
    fft_symbol_start = fft_current.start && fft_position == 0;
    fft_slot         = fft_current.slot;
    fft_symbol       = fft_current.symbol;

    fft_position++;
    fft_offered++;
    fft_gap = fft_every - 1;
    if (fft_position == fft_current.count)
      fft_busy = 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // disp_tready driver
  // ----------------------------------------------------------------------

  // The pattern runs in blocks of 256 cycles from the first FFT subcarrier.
  // Each block draws one value, including the blocks held low throughout.
  bit          tready_level       = 1'b1;
  bit          tready_armed       = 1'b0;
  bit          tready_pattern     = 1'b0;
  logic [31:0] tready_state       = 32'h99990001;
  int          tready_block       = 0;
  int          tready_block_cycle = 0;
  int          tready_low_cycles  = 0;

  // With hold_last set, a beat with disp_tlast waits until the run allows it
  bit          tready_hold_last   = 1'b0;
  int          last_beats_allowed = 0;
  int          last_beats_taken   = 0;

  always @(posedge core_clk)
    if (disp_tvalid && disp_tready && disp_tlast)
      last_beats_taken++;

  function automatic void drive_tready();
    bit held_low;

    if (tready_hold_last) begin
      disp_tready = !(disp_tvalid && disp_tlast) || last_beats_taken < last_beats_allowed;
      return;
    end
    if (tready_armed && fft_offered > 0) begin
      tready_armed       = 1'b0;
      tready_pattern     = 1'b1;
      tready_block       = 0;
      tready_block_cycle = 0;
    end
    if (!tready_pattern) begin
      disp_tready = tready_level;
      return;
    end

    if (tready_block_cycle == 0) begin
      tready_state      = xorshift32(tready_state);
      tready_low_cycles = int'(tready_state % 32'd192);
    end
    held_low    = (tready_block >= 16 && tready_block <= 23) || (tready_block >= 48 && tready_block <= 55);
    disp_tready = !(held_low || tready_block_cycle < tready_low_cycles);
    tready_block_cycle++;
    if (tready_block_cycle == 256) begin
      tready_block_cycle = 0;
      tready_block++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Drive point
  // ----------------------------------------------------------------------

  // Inputs change at the falling edge, half a cycle before the block samples them
  always @(negedge core_clk) begin
    drive_dfe();
    drive_fft();
    drive_tready();
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic dfe_wait_idle();
    while (dfe_busy || dfe_step_head != dfe_step_tail)
      @(negedge core_clk);
  endtask

  task automatic fft_wait_idle();
    while (fft_busy || fft_entry_head != fft_entry_tail)
      @(negedge core_clk);
  endtask

  // Returns at the falling edge before core_clk edge number cycle, where a
  // driver change is taken at that edge. The hold variables above name the
  // edge that takes the first sample of the next step or entry.
  task automatic wait_for_edge(input longint cycle);
    while (core_edge < cycle)
      @(negedge core_clk);
    if (core_edge != cycle)
      fail($sformatf("planned cycle %0d already passed", cycle));
  endtask
