// ----------------------------------------------------------------------
// prax_tb_runs.svh    stimulus and checks of each run
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  localparam int FIR_SET_A [24] = '{    -26,     -40,    -11,     81,    202,    255,
                                        126,    -218,   -645,   -864,   -570,    318,
                                       1480,    2222,   1801,    -83,  -2882,  -5171,
                                      -5136,   -1432,   5998,  15587,  24561,  29983};
  localparam int FIR_SET_B [24] = '{ 131071, -131072,  65536, -65537,      0,      1,
                                         -1,       2,  98304, -40000,  12345, -54321,
                                      70000,  -70000,      3,     -3, 100000, -100000,
                                       4096,   -4096,  77777, -88888, 131071, -131072};
  localparam int FIR_SET_C [24] = '{      0,       0,      0,      0,      0,      0,
                                          0,       0,      0,      0,      0,      0,
                                          0,       0,      0,      0,      0,      0,
                                          0,       0,      0,      0,      0,  32768};

  localparam logic [3:0][3:0] SHIFT_NONE    = {4'd0, 4'd0, 4'd0, 4'd0};
  localparam logic [3:0][3:0] SHIFT_BY_ONE  = {4'd3, 4'd2, 4'd1, 4'd0};
  localparam logic [3:0][3:0] SHIFT_BY_TWO  = {4'd6, 4'd4, 4'd2, 4'd0};
  localparam logic [31:0]     ID_VALUE      = 32'h50524158;
  localparam logic [31:0]     RANGE_RESET   = 32'h01110000;

  function automatic logic [31:0] srs_word(input int slot, input int symbol, input int comb, input int offset,
                                           input int first_prb, input int prb_count);
    return {2'b00, 9'(prb_count), 9'(first_prb), 2'(offset), comb == 4, 4'(symbol), 5'(slot)};
  endfunction

  function automatic logic [31:0] prach_word(input int start, input logic [15:0] tag);
    return {tag, 2'b00, 14'(start)};
  endfunction

  function automatic logic [31:0] range_word(input int first_prb, input int prb_count);
    return {7'd0, 9'(prb_count), 7'd0, 9'(first_prb)};
  endfunction

  // A step that goes on with the generators of the running segment
  function automatic dfe_step_t dfe_continue(input int rounds, input int order_length,
                                             input logic [3:0][1:0] order, input bit frame_start);
    dfe_step_t step;

    step                = '0;
    step.rounds         = rounds;
    step.release_fft_at = -1;
    step.order_length   = 3'(order_length);
    step.order          = order;
    step.frame_start    = frame_start;
    return step;
  endfunction

  task automatic write_fir(input int coefficients [24]);
    for (int k = 0; k < 24; k++)
      write_okay(ADDR_FIR_COEF0 + 12'(4 * k), {14'd0, 18'(coefficients[k])});
  endtask

  // Loads the expected files and takes both domains out of reset together
  task automatic run_start(input longint watchdog, input bit registers);
    watchdog_cycles = watchdog;
    load_sections();
    if (registers)
      load_registers();
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    phase      = "configuration";
  endtask

  task automatic wait_no_armed_occasion();
    logic [31:0] occupancy;

    for (int tries = 0; tries < 2000; tries++) begin
      read_okay(ADDR_OCCUPANCY, occupancy);
      if (occupancy[7:0] == 0)
        return;
      wait_cycles(20);
    end
    abort("OCCUPANCY bits 7:0 never read 0");
  endtask

  task automatic read_dropped(output int dropped);
    logic [31:0] dfe_drops;
    logic [31:0] fft_drops;

    read_okay(ADDR_DROP_DFE, dfe_drops);
    read_okay(ADDR_DROP_FFT, fft_drops);
    dropped = int'(dfe_drops) + int'(fft_drops);
  endtask

  // ----------------------------------------------------------------------
  // workload
  // ----------------------------------------------------------------------

  task automatic run_workload();
    dfe_step_t segment;
    int        dropped;

    run_start(600000, 1'b1);
    write_fir(FIR_SET_A);
    write_okay(ADDR_NCO_FCW, 32'hE1C35A27);
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_SRS_ARM, srs_word(1, 13, 4, 2, 68, 136));
    write_okay(ADDR_PRACH_ARM, prach_word(2, 16'h0A11));

    // FFT released after 12,000 DFE samples
    phase        = "traffic";
    fft_released = 1'b0;
    fft_seed(32'h22220000);
    for (int symbol = 0; symbol < 14; symbol++)
      fft_push_symbol(5'd1, 4'(symbol));
    for (int symbol = 0; symbol < 10; symbol++)
      fft_push_symbol(5'd2, 4'(symbol));
    segment                = dfe_round_robin(98496, 32'h11110000, SHIFT_BY_ONE, 1'b1);
    segment.release_fft_at = 12000;
    dfe_push(segment);
    dfe_wait_idle();
    fft_wait_idle();

    wait_all_sections();
    check_point(1);
    read_dropped(dropped);
    report_figures(1'b1, 1'b1);
    $display("FIGURE dropped_samples %0d", dropped);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // srs
  // ----------------------------------------------------------------------

  task automatic srs_row(input int slot, input int symbol, input int count);
    fft_push_symbol(5'(slot), 4'(symbol), count);
  endtask

  task automatic srs_range(input int first_prb, input int prb_count);
    fft_wait_idle();
    write_okay(ADDR_DATA_RANGE, range_word(first_prb, prb_count));
  endtask

  task automatic run_srs();
    run_start(400000, 1'b1);
    write_okay(ADDR_CTRL, 32'h00000001);
    fft_seed(32'h33330000);

    // stray subcarriers before the first symbol start
    phase = "traffic";
    fft_push(2'd2, 5'd0, 4'd0, 10, 1'b0);
    fft_wait_idle();

    // batch 1
    wait_no_armed_occasion();
    write_okay(ADDR_SRS_ARM, srs_word(1, 0, 2, 0, 0, 136));
    write_okay(ADDR_SRS_ARM, srs_word(1, 2, 2, 1, 137, 136));
    write_okay(ADDR_SRS_ARM, srs_word(1, 4, 4, 0, 0, 170));
    write_okay(ADDR_SRS_ARM, srs_word(1, 6, 4, 1, 103, 170));

    srs_row(1, 0, 1632);
    fft_push(2'd0, 5'd1, 4'd1, 3300);
    fft_push(2'd1, 5'd1, 4'd1, 3276);
    fft_push(2'd2, 5'd1, 4'd1, 3276);
    fft_push(2'd3, 5'd1, 4'd1, 3276);
    srs_row(1, 2, 3276);
    srs_range(0, 1);
    srs_row(1, 3, 12);

    // Symbol 2's four banks and the four sections of symbol 3 are all held
    // until dispatch has sent symbol 2, so symbol 4 would find no bank
    fft_wait_idle();
    wait_cycles(1000);
    fft_push(2'd1, 5'd1, 4'd4, 2040);
    fft_push(2'd0, 5'd1, 4'd4, 2040);
    fft_push(2'd3, 5'd1, 4'd4, 2040);
    fft_push(2'd2, 5'd1, 4'd4, 2040);

    // one subcarrier of stream 3 without a symbol start inside stream 1
    srs_range(0, 85);
    fft_push(2'd0, 5'd1, 4'd5, 1020);
    fft_push(2'd1, 5'd1, 4'd5, 100);
    fft_push(2'd3, 5'd1, 4'd5, 1, 1'b0);
    fft_push(2'd1, 5'd1, 4'd5, 920, 1'b0);
    fft_push(2'd2, 5'd1, 4'd5, 1020);
    fft_push(2'd3, 5'd1, 4'd5, 1020);
    srs_row(1, 6, 3276);

    // batch 2
    fft_wait_idle();
    wait_no_armed_occasion();
    write_okay(ADDR_SRS_ARM, srs_word(1, 8, 4, 2, 50, 171));
    write_okay(ADDR_SRS_ARM, srs_word(1, 10, 4, 3, 0, 1));
    write_okay(ADDR_SRS_ARM, srs_word(1, 12, 2, 1, 272, 1));
    write_okay(ADDR_SRS_ARM, srs_word(1, 13, 4, 3, 7, 13));
    srs_range(0, 86);
    srs_row(1, 7, 1032);
    srs_row(1, 8, 2652);
    srs_range(0, 170);
    srs_row(1, 9, 2040);
    srs_row(1, 10, 12);
    srs_range(0, 171);
    srs_row(1, 11, 2052);
    srs_row(1, 12, 3276);
    srs_row(1, 13, 240);

    // batch 3
    fft_wait_idle();
    wait_no_armed_occasion();
    write_okay(ADDR_SRS_ARM, srs_word(2, 0, 2, 0, 11, 85));
    write_okay(ADDR_SRS_ARM, srs_word(2, 2, 2, 1, 100, 170));
    srs_row(2, 0, 1152);
    srs_range(100, 173);
    srs_row(2, 1, 3276);
    srs_row(2, 2, 3240);
    srs_range(5, 268);
    srs_row(2, 3, 3276);
    fft_wait_idle();

    wait_all_sections();
    check_point(1);
    report_figures(1'b0, 1'b1);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // refusals
  // ----------------------------------------------------------------------

  // Unlisted fields break no rule, so each refused write breaks one
  task automatic srs_refused(input int slot, input int symbol, input int comb, input int offset,
                             input int first_prb, input int prb_count);
    write_expect(ADDR_SRS_ARM, srs_word(slot, symbol, comb, offset, first_prb, prb_count), SLVERR);
  endtask

  // A beat waits at the dispatch port while test_mode is high and
  // core_rst_n falls before edge fall, whose parity is given, for 16
  // cycles. A read of ID is offered while the pin is low.
  task automatic test_mode_reset_trial(input int parity);
    longint      fall;
    longint      rise;
    longint      taken;
    longint      released;
    longint      accepted;
    logic [31:0] data;
    logic [1:0]  response;
    string       trial;

    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_DATA_RANGE, range_word(0, 1));
    fft_push(2'd0, 5'd0, 4'd0, 12);
    fft_wait_idle();
    for (int k = 0; k < 64 && !disp_tvalid; k++)
      @(negedge core_clk);
    if (!disp_tvalid) begin
      fail("no beat waiting at the dispatch port before the test-mode reset");
      return;
    end

    // The shell takes the pin itself at the first cfg_clk edge from fall
    // and from rise. Ready must be low from the edge after taken up to
    // released, and the read is accepted at released + 2 at the earliest.
    fall     = core_edge + 16;
    fall    += (fall % 2 != parity) ? 1 : 0;
    rise     = fall + 16;
    taken    = fall + fall % 2;
    released = rise + rise % 2;
    accepted = -1;
    trial    = $sformatf("test-mode reset from cycle %0d to %0d", fall, rise);

    wait_for_edge(fall - 8);
    test_mode = 1'b1;
    wait_for_edge(fall);
    if (!disp_tvalid)
      fail($sformatf("%s: no beat waiting when core_rst_n falls", trial));
    core_rst_n = 1'b0;

    fork
      begin
        wait_for_edge(rise);
        core_rst_n = 1'b1;
      end
      begin
        for (longint cycle = fall + 1; cycle <= rise; cycle++) begin
          wait_for_edge(cycle);
          if (disp_tvalid)
            fail($sformatf("%s: disp_tvalid high in the cycle before cycle %0d", trial, cycle));
        end
      end
      begin
        while (core_edge < released) begin
          @(posedge cfg_clk);
          if (core_edge > taken && (axil_awready || axil_wready || axil_arready))
            fail($sformatf("%s: ready high in the cycle before cycle %0d (awready %0d wready %0d arready %0d)",
                           trial, core_edge, axil_awready, axil_wready, axil_arready));
        end
      end
      begin
        wait_for_edge(fall + 4);
        axil_read(ADDR_ID, data, response);
        accepted = read_accept_edge;
      end
    join

    if (accepted < released + 2)
      fail($sformatf("%s: read of ID accepted at cycle %0d, before the shell saw the pin rise at cycle %0d",
                     trial, accepted, released));
    else if (response !== OKAY || data !== ID_VALUE)
      fail($sformatf("%s: read of ID answered %s with 0x%08x", trial, response_name(response), data));
    else
      note($sformatf("%s: read of ID accepted at cycle %0d", trial, accepted));

    // Functional use again starts from a synchronized core reset
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    pulse_core_reset();
  endtask

  task automatic run_refusals();
    logic [31:0] config_value;
    logic [31:0] data;
    logic [1:0]  response;
    int          limit;
    logic [11:0] read_only [9];
    logic [31:0] read_only_value [9];
    logic [11:0] unmapped [7];

    run_start(200000, 1'b0);
    irq_must_be_low = 1'b1;

    phase = "step 1 identity";
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(12'h003, ID_VALUE);

    phase        = "step 1b test-mode reset";
    tready_level = 1'b0;
    fft_seed(32'h17170000);
    for (int parity = 0; parity < 2; parity++)
      test_mode_reset_trial(parity);
    tready_level = 1'b1;

    phase = "step 2 CONFIG";
    read_okay(ADDR_CONFIG, config_value);
    limit = int'(config_value[15:8]);
    if (config_value[19:16] != 4'd8 || config_value[31:20] != 0 || config_value[7:0] < 8'd12
        || config_value[7:0] > 8'd32 || config_value[15:8] != config_value[7:0] - 8'd8)
      fail($sformatf("CONFIG reads 0x%08x", config_value));

    phase = "step 3 reset values";
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_NCO_FCW, 32'h0);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    read_expect(ADDR_OCCUPANCY, 32'h00080000);
    read_expect(ADDR_DROP_DFE, 32'h0);
    read_expect(ADDR_DROP_FFT, 32'h0);
    read_expect(ADDR_DISCARDS, 32'h0);
    read_expect(ADDR_REFUSED, 32'h0);
    read_expect(ADDR_SECTIONS, 32'h0);
    for (int k = 0; k < 24; k++)
      read_expect(ADDR_FIR_COEF0 + 12'(4 * k), 32'h0);
    read_expect(ADDR_FRAME_POS, 32'h0);

    phase = "step 4 write-only reads";
    read_expect(ADDR_PRACH_ARM, 32'h0);
    read_expect(ADDR_SRS_ARM, 32'h0);
    read_expect(ADDR_ARM_CLEAR, 32'h0);

    phase           = "step 5 read-only writes";
    read_only       = '{ADDR_ID, ADDR_CONFIG, ADDR_OCCUPANCY, ADDR_DROP_DFE, ADDR_DROP_FFT,
                        ADDR_DISCARDS, ADDR_REFUSED, ADDR_SECTIONS, ADDR_FRAME_POS};
    read_only_value = '{ID_VALUE, config_value, 32'h00080000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int k = 0; k < 9; k++)
      write_okay(read_only[k], 32'hFFFFFFFF);
    for (int k = 0; k < 9; k++)
      read_expect(read_only[k], read_only_value[k]);

    phase = "step 6 strobes ignored";
    write_expect(ADDR_CTRL, 32'h00000001, OKAY, 4'h0);
    read_expect(ADDR_CTRL, 32'h00000001);
    write_expect(ADDR_NCO_FCW, 32'h89ABCDEF, OKAY, 4'h0);
    read_expect(ADDR_NCO_FCW, 32'h89ABCDEF);
    write_expect(ADDR_FIR_COEF0 + 12'd28, 32'h0002A5A5, OKAY, 4'h0);
    read_expect(ADDR_FIR_COEF0 + 12'd28, 32'h0002A5A5, 32'h0003FFFF);
    write_expect(ADDR_IRQ_ENABLE, 32'h00000005, OKAY, 4'h0);
    read_expect(ADDR_IRQ_ENABLE, 32'h00000005);

    phase    = "step 7 unmapped";
    unmapped = '{12'h018, 12'h02C, 12'h04C, 12'h074, 12'h0E0, 12'h104, 12'hFFC};
    write_okay(ADDR_IRQ_ENABLE, 32'h0);
    for (int k = 0; k < 7; k++) begin
      axil_read(unmapped[k], data, response);
      if (response !== DECERR)
        fail($sformatf("read of 0x%03x answered %s, expected DECERR", unmapped[k], response_name(response)));
      write_expect(unmapped[k], 32'h00000001, DECERR);
    end

    phase = "steps 8 to 10 PRACH arms";
    write_expect(ADDR_PRACH_ARM, prach_word(12800, 0), SLVERR);
    write_expect(ADDR_PRACH_ARM, prach_word(100, 16'h1111), OKAY);
    write_expect(ADDR_PRACH_ARM, prach_word(200, 0), SLVERR);
    write_okay(ADDR_ARM_CLEAR, 32'h1);
    read_expect(ADDR_OCCUPANCY, 32'h0, 32'h000000FF);
    write_expect(ADDR_PRACH_ARM, prach_word(0, 16'h2222), OKAY);

    // The window opens at the first FIR output and stays filling
    phase = "step 11 window opens";
    dfe_push(dfe_round_robin(200, 32'h12120000, SHIFT_NONE, 1'b1));
    dfe_wait_idle();
    wait_cycles(200);

    phase = "step 12 filling window";
    write_expect(ADDR_PRACH_ARM, prach_word(5, 0), SLVERR);
    write_okay(ADDR_ARM_CLEAR, 32'h1);
    write_expect(ADDR_PRACH_ARM, prach_word(5, 0), SLVERR);

    phase = "step 13 SRS refusals";
    srs_refused(20, 5, 4, 0, 0, 1);
    srs_refused(5, 14, 4, 0, 0, 1);
    srs_refused(5, 5, 2, 2, 0, 1);
    srs_refused(5, 5, 2, 3, 0, 1);
    srs_refused(5, 5, 4, 0, 0, 0);
    srs_refused(5, 5, 4, 0, 200, 74);
    srs_refused(5, 5, 2, 0, 0, 171);
    srs_refused(5, 5, 2, 0, 0, 272);

    phase = "step 14 same slot and symbol";
    write_expect(ADDR_SRS_ARM, srs_word(0, 0, 2, 0, 0, 170), OKAY);
    write_expect(ADDR_SRS_ARM, srs_word(19, 13, 4, 0, 0, 273), OKAY);
    write_expect(ADDR_SRS_ARM, srs_word(0, 0, 4, 0, 0, 1), SLVERR);

    phase = "step 15 arm limit";
    for (int k = 0; k <= limit - 3; k++)
      write_expect(ADDR_SRS_ARM, srs_word(10 + k / 14, k % 14, 4, 0, 0, 1), k < limit - 3 ? OKAY : SLVERR);
    read_expect(ADDR_OCCUPANCY, 32'(limit), 32'h000000FF);

    phase = "step 16 refusal count";
    read_expect(ADDR_REFUSED, 32'd14);
    read_expect(ADDR_STATUS, 32'h00000001);

    phase           = "step 17 irq";
    irq_must_be_low = 1'b0;
    write_okay(ADDR_IRQ_ENABLE, 32'h1);
    irq_expect(1'b1, "IRQ_ENABLE 0x1");
    write_okay(ADDR_STATUS, 32'h1);
    irq_expect(1'b0, "STATUS W1C 0x1");
    write_okay(ADDR_STATUS, 32'h1);
    irq_expect(1'b0, "second STATUS W1C 0x1");
    read_expect(ADDR_STATUS, 32'h0);
    write_okay(ADDR_STATUS, 32'h0);
    irq_expect(1'b0, "STATUS write 0x0");
    write_expect(ADDR_PRACH_ARM, prach_word(12800, 0), SLVERR);
    irq_expect(1'b1, "refused PRACH_ARM");
    read_expect(ADDR_STATUS, 32'h00000001);
    write_okay(ADDR_IRQ_ENABLE, 32'h0);
    irq_expect(1'b0, "IRQ_ENABLE 0x0");
    read_expect(ADDR_STATUS, 32'h00000001);

    phase = "step 18 ARM_CLEAR";
    write_okay(ADDR_ARM_CLEAR, 32'h1);
    read_expect(ADDR_OCCUPANCY, 32'h1, 32'h000000FF);
    write_expect(ADDR_SRS_ARM, srs_word(12, 0, 4, 0, 0, 1), OKAY);

    // DATA_RANGE refusals set no STATUS bit and leave REFUSED alone
    phase = "steps 19 and 20 DATA_RANGE";
    write_okay(ADDR_STATUS, 32'h1);
    write_expect(ADDR_DATA_RANGE, range_word(0, 0), SLVERR);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    write_expect(ADDR_DATA_RANGE, range_word(1, 273), SLVERR);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    write_expect(ADDR_DATA_RANGE, range_word(273, 1), SLVERR);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    write_expect(ADDR_DATA_RANGE, range_word(300, 1), SLVERR);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    write_expect(ADDR_DATA_RANGE, range_word(272, 1), OKAY);
    read_expect(ADDR_DATA_RANGE, 32'h00010110);
    write_expect(ADDR_DATA_RANGE, range_word(0, 273), OKAY);
    read_expect(ADDR_DATA_RANGE, RANGE_RESET);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_REFUSED, 32'd15);

    wait_cycles(200);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // core_reset
  // ----------------------------------------------------------------------

  task automatic run_core_reset();
    dfe_step_t   lead_in;
    dfe_step_t   idle_stream;
    dfe_step_t   window;
    logic [31:0] data;
    logic [1:0]  response;
    longint      subcarriers_before;

    run_start(600000, 1'b1);
    write_fir(FIR_SET_A);
    write_okay(ADDR_NCO_FCW, 32'h3A5F1C2D);
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_PRACH_ARM, prach_word(3, 16'h0B01));

    // P1, then P2 with stream 3 idle and the FFT on stream 0
    phase                      = "traffic before the reset";
    lead_in                    = dfe_round_robin(1500, 32'h44440000, SHIFT_NONE, 1'b1);
    idle_stream                = dfe_round_robin(UNTIL_CUT, 32'h45450000, SHIFT_NONE, 1'b0);
    idle_stream.order_length   = 3'd3;
    idle_stream.order          = {2'd0, 2'd2, 2'd1, 2'd0};
    idle_stream.release_fft_at = 0;
    fft_released               = 1'b0;
    fft_seed(32'h55550000);
    fft_push(2'd0, 5'd2, 4'd0, 3276);
    dfe_push(lead_in);
    dfe_push(idle_stream);

    // core reset during the first section, with a read of ID in flight
    while (!(section_open && section_beats >= 100 && sections_received == 0))
      @(negedge core_clk);
    @(posedge cfg_clk);
    @(negedge core_clk);
    phase      = "core reset";
    core_rst_n = 1'b0;
    fork
      begin
        axil_read(ADDR_ID, data, response);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("read of ID in flight at the core reset answered %s with 0x%08x, expected SLVERR with 0",
                         response_name(response), data));
      end
      begin
        wait_cycles(16);
        core_rst_n = 1'b1;
        write_okay(ADDR_CTRL, 32'h00000001);
      end
    join
    check_point(1);

    // window after the reset
    phase = "configuration after the reset";
    write_fir(FIR_SET_C);
    write_okay(ADDR_PRACH_ARM, prach_word(1, 16'h0B02));
    fft_wait_idle();

    phase                       = "window after the reset";
    window                      = dfe_round_robin(98400, 32'h66660000, {4'd4, 4'd0, 4'd0, 4'd0}, 1'b1);
    window.constant             = 4'b0011;
    window.constant_sample[0]   = {16'h0005, 16'h0005};
    window.constant_sample[1]   = {16'h8000, 16'h7FFF};
    window.release_fft_at       = 0;
    fft_released                = 1'b0;
    fft_push_symbol(5'd3, 4'd0);
    fft_push_symbol(5'd3, 4'd1);
    dfe_cut = 1'b1;
    dfe_push(window);

    // third data section of stream 0 filling while the window captures
    tready_level       = 1'b0;
    subcarriers_before = fft_offered;
    while (fft_offered < subcarriers_before + 1700)
      @(negedge core_clk);
    tready_level = 1'b1;
    dfe_wait_idle();
    fft_wait_idle();

    wait_all_sections();
    check_point(2);
    report_figures(1'b1, 1'b1);
    close_run(1);
  endtask

  // ----------------------------------------------------------------------
  // cfg_reset
  // ----------------------------------------------------------------------

  bit bvalid_forbidden = 1'b0;

  always @(posedge cfg_clk)
    if (bvalid_forbidden && axil_bvalid)
      fail("axil_bvalid high after the cfg reset that dropped the write");

  task automatic run_cfg_reset();
    logic [31:0] data;

    run_start(200000, 1'b1);
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_SRS_ARM, srs_word(6, 4, 2, 0, 20, 100));

    phase = "traffic";
    fft_seed(32'h77770000);
    for (int symbol = 2; symbol <= 5; symbol++)
      fft_push_symbol(5'd6, 4'(symbol));

    // cfg reset with no access open
    while (fft_offered < 20000)
      @(negedge core_clk);
    @(posedge cfg_clk);
    @(negedge core_clk);
    phase     = "first cfg reset";
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'h00000001);

    // cfg reset in the cycle that a write is offered
    while (fft_offered < 35000)
      @(negedge core_clk);
    @(posedge cfg_clk);
    @(negedge core_clk);
    phase        = "second cfg reset";
    axil_awaddr  = ADDR_IRQ_ENABLE;
    axil_wdata   = 32'h00000007;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    cfg_rst_n    = 1'b0;
    @(posedge cfg_clk);
    @(negedge core_clk);
    axil_awvalid     = 1'b0;
    axil_wvalid      = 1'b0;
    bvalid_forbidden = 1'b1;
    repeat (7) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    read_okay(ADDR_IRQ_ENABLE, data);
    if (data != 32'h0 && data != 32'h7)
      fail($sformatf("IRQ_ENABLE reads 0x%08x after the dropped write, expected 0 or 7", data));

    bvalid_forbidden = 1'b0;
    write_okay(ADDR_IRQ_ENABLE, 32'h0);
    bvalid_forbidden = 1'b1;
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    fft_wait_idle();

    wait_all_sections();
    check_point(1);
    report_figures(1'b0, 1'b1);
    bvalid_forbidden = 1'b0;
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // backpressure
  // ----------------------------------------------------------------------

  task automatic run_backpressure();
    run_start(300000, 1'b1);
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_DATA_RANGE, range_word(0, 120));
    write_okay(ADDR_SRS_ARM, srs_word(7, 1, 2, 1, 0, 85));
    write_okay(ADDR_SRS_ARM, srs_word(7, 3, 4, 3, 0, 120));
    write_okay(ADDR_SRS_ARM, srs_word(7, 5, 2, 0, 30, 90));

    phase        = "traffic";
    fft_seed(32'h88880000);
    fft_every    = 2;
    tready_armed = 1'b1;
    for (int symbol = 0; symbol <= 6; symbol++)
      fft_push_symbol(5'd7, 4'(symbol), 1440);
    fft_wait_idle();

    wait_all_sections();
    tready_pattern = 1'b0;
    tready_level   = 1'b1;
    check_point(1);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // discard
  // ----------------------------------------------------------------------

  task automatic run_discard();
    run_start(400000, 1'b1);
    tready_level = 1'b0;
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_SRS_ARM, srs_word(0, 2, 4, 0, 0, 136));

    // streams 0 and 1 take every bank
    phase = "filling every bank";
    fft_seed(32'hAAAA0000);
    fft_push_symbol(5'd0, 4'd0);
    fft_wait_idle();

    phase = "window without a bank";
    write_okay(ADDR_PRACH_ARM, prach_word(0, 16'h0D01));
    dfe_push(dfe_round_robin(200, 32'hBBBB0000, SHIFT_NONE, 1'b1));
    dfe_wait_idle();
    wait_cycles(200);
    check_point(1);
    tready_level = 1'b1;
    wait_sections(8);

    // interrupted data section and SRS region
    phase = "interrupted regions";
    fft_push(2'd0, 5'd0, 4'd1, 3276);
    fft_push(2'd1, 5'd0, 4'd1, 1000);
    fft_push(2'd2, 5'd0, 4'd1, 3276);
    fft_push(2'd3, 5'd0, 4'd1, 3276);
    fft_push(2'd0, 5'd0, 4'd2, 3276);
    fft_push(2'd1, 5'd0, 4'd2, 3276);
    fft_push(2'd2, 5'd0, 4'd2, 500);
    fft_push(2'd3, 5'd0, 4'd2, 3276);
    fft_push_symbol(5'd0, 4'd3);
    fft_wait_idle();

    phase = "waiting for the interrupted regions";
    wait_sections(DISCARD_SECTIONS);
    wait_cycles(1500);
    check_point(2);

    race_expected = DISCARD_SECTIONS;
    fft_seed(32'hABAB0000);
    race_srs_opening();
    race_srs_late_sample();
    race_srs_interrupt();
    race_srs_no_bank();
    race_prach();

    wait_all_sections();
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // discard: ARM_CLEAR against openings
  // ----------------------------------------------------------------------

  localparam int DISCARD_SECTIONS = 37;
  localparam int RACE_FIRST       = 3;
  localparam int RACE_LAST        = 8;
  localparam int WINDOW_FIRST     = 47;
  localparam int WINDOW_LAST      = 54;
  localparam int RACE_PRBS        = 10;
  localparam int RACE_KEPT        = 4 * 12 * RACE_PRBS / 4;

  localparam logic [31:0] FREE_BANKS = 32'h00080000;
  localparam logic [31:0] BANKS_HELD = 32'h00000800;
  localparam logic [31:0] SENT       = 32'h4;
  localparam logic [31:0] DISCARD    = 32'h2;

  typedef struct packed {
    logic [31:0] sections;
    logic [31:0] discards;
    logic [31:0] drop_dfe;
    logic [31:0] drop_fft;
    logic [31:0] status;
    logic [31:0] occupancy;
  } counters_t;

  // Index in sections.hex of the next trial's first section, and the
  // offsets at which a first sample meets ARM_CLEAR in the same cycle
  int race_expected   = 0;
  int srs_clear_cycle    = -1;
  int window_clear_cycle = -1;

  // Outcome of one trial, counted from its start
  counters_t race_before;
  counters_t race_after;
  int        race_sections = 0;
  string     race_label    = "";
  string     race_outcomes = "";
  string     race_occupancy = "";

  function automatic void race_outcome(input string outcome);
    race_outcomes  = {race_outcomes, " ", outcome, race_occupancy};
    race_occupancy = "";
  endfunction

  function automatic void race_summary();
    note($sformatf("%s:%s", phase, race_outcomes));
    race_outcomes = "";
  endfunction

  task automatic read_counters(output counters_t value);
    logic [31:0] data;

    read_okay(ADDR_SECTIONS, data);
    value.sections = data;
    read_okay(ADDR_DISCARDS, data);
    value.discards = data;
    read_okay(ADDR_DROP_DFE, data);
    value.drop_dfe = data;
    read_okay(ADDR_DROP_FFT, data);
    value.drop_fft = data;
    read_okay(ADDR_STATUS, data);
    value.status = data;
    read_okay(ADDR_OCCUPANCY, data);
    value.occupancy = data;
  endtask

  function automatic string race_seen();
    return $sformatf("%0d sections received, SECTIONS +%0d, DISCARDS +%0d, DROP_DFE +%0d, DROP_FFT +%0d, STATUS 0x%0x, OCCUPANCY 0x%08x",
                     race_sections, race_after.sections - race_before.sections,
                     race_after.discards - race_before.discards, race_after.drop_dfe - race_before.drop_dfe,
                     race_after.drop_fft - race_before.drop_fft, race_after.status, race_after.occupancy);
  endfunction

  // Nothing sent, counted or held beyond what the trial started with
  function automatic bit race_quiet(input logic [31:0] occupancy);
    return race_sections == 0 && race_after.sections == race_before.sections
           && race_after.discards == race_before.discards && race_after.drop_dfe == race_before.drop_dfe
           && race_after.drop_fft == race_before.drop_fft && race_after.status == 0
           && race_after.occupancy == occupancy;
  endfunction

  function automatic bit race_discarded(input logic [31:0] dfe, input logic [31:0] fft, input logic [31:0] occupancy);
    return race_sections == 0 && race_after.sections == race_before.sections
           && race_after.discards == race_before.discards + 1 && race_after.drop_dfe == race_before.drop_dfe + dfe
           && race_after.drop_fft == race_before.drop_fft + fft && race_after.status == DISCARD
           && race_after.occupancy == occupancy;
  endfunction

  function automatic void require_occupancy(input logic [31:0] expected);
    if (race_after.occupancy !== expected) begin
      fail($sformatf("%s: OCCUPANCY 0x%08x once the streams have passed, expected 0x%08x (%s)",
                     race_label, race_after.occupancy, expected, race_seen()));
      race_occupancy = $sformatf(" (OCCUPANCY 0x%08x)", race_after.occupancy);
    end
  endfunction

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Waits for the inputs and then for a dispatch port that has been quiet
  // for 32 cycles. A port held by disp_tready low counts as quiet.
  task automatic race_settle();
    int quiet;

    fft_wait_idle();
    dfe_wait_idle();
    wait_cycles(64);
    quiet = 0;
    while (quiet < 32) begin
      @(negedge core_clk);
      quiet = (disp_tready && (disp_tvalid || section_open)) ? 0 : quiet + 1;
    end
  endtask

  task automatic clear_at(input longint cycle);
    logic [1:0] response;

    wait_for_edge(cycle - 1);
    axil_write(ADDR_ARM_CLEAR, 32'h1, response);
    note_register_write(ADDR_ARM_CLEAR, 32'h1, response);
    if (response !== OKAY)
      fail($sformatf("%s: ARM_CLEAR answered %s", race_label, response_name(response)));
    if (write_accept_edge != cycle)
      fail($sformatf("%s: ARM_CLEAR accepted at cycle %0d, planned for cycle %0d", race_label, write_accept_edge, cycle));
  endtask

  // Arms slot 4 symbol 4 (comb 4, offset 0, NP 10) and has ARM_CLEAR
  // accepted at cycle A. The racing symbol start is taken at A + offset.
  // With lead above 0, stream 0 offers lead subcarriers first and stream
  // 1's start is the racing one.
  task automatic srs_race(input int offset, input int first_prb, input int lead, input int count);
    longint clear_edge;

    race_label     = $sformatf("%s, start at A+%0d", phase, offset);
    race_occupancy = "";
    write_okay(ADDR_SRS_ARM, srs_word(4, 4, 4, 0, first_prb, RACE_PRBS));
    write_okay(ADDR_STATUS, 32'h7);
    read_counters(race_before);
    race_sections = sections_received;

    clear_edge     = core_edge + lead + 64;
    clear_edge    += clear_edge % 2;
    fft_hold_until = clear_edge + offset - lead;
    if (lead > 0)
      fft_push(2'd0, 5'd4, 4'd4, lead);
    for (int stream = (lead > 0); stream < 4; stream++)
      fft_push(2'(stream), 5'd4, 4'd4, count);
    clear_at(clear_edge);

    race_settle();
    read_counters(race_after);
    race_sections = sections_received - race_sections;
  endtask

  // Eight two-PRB data sections hold every bank behind disp_tready low.
  // A one-PRB section would be read out whole into the output queue,
  // which frees its bank before any beat is accepted.
  task automatic hold_every_bank();
    logic [31:0] data;

    tready_level = 1'b0;
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_DATA_RANGE, range_word(0, 2));
    fft_push_symbol(5'd3, 4'd0, 24);
    fft_push_symbol(5'd3, 4'd1, 24);
    fft_wait_idle();
    write_okay(ADDR_CTRL, 32'h00000000);
    wait_cycles(32);
    read_okay(ADDR_OCCUPANCY, data);
    if (data !== BANKS_HELD)
      fail($sformatf("%s: OCCUPANCY 0x%08x with the eight data sections held, expected 0x%08x", phase, data, BANKS_HELD));
  endtask

  task automatic release_every_bank();
    logic [31:0] data;
    int          received;

    received     = sections_received;
    tready_level = 1'b1;
    wait_sections(received + 8);
    if (!sections_matched(race_expected, 8))
      fail($sformatf("%s: the held data sections are not the expected sections %0d to %0d",
                     race_label, race_expected, race_expected + 7));
    race_expected += 8;
    wait_cycles(32);
    read_okay(ADDR_OCCUPANCY, race_after.occupancy);
  endtask

  // Subcarrier 0 is kept, so the symbol start is the first sample
  task automatic race_srs_trial_opening(input int offset, inout int last_opened, inout bit cancelled_seen);
    srs_race(offset, 0, 0, 120);
    require_occupancy(FREE_BANKS);
    if (race_sections == 4 && sections_matched(race_expected, 4)
        && race_after.sections == race_before.sections + 4 && race_after.discards == race_before.discards
        && race_after.drop_fft == race_before.drop_fft && race_after.status == SENT) begin
      if (cancelled_seen)
        fail($sformatf("%s: opened after a smaller offset was cancelled", race_label));
      last_opened = offset;
      race_outcome($sformatf("A+%0d opened", offset));
    end else if (race_quiet(race_after.occupancy)) begin
      waive_sections(race_expected, 4);
      cancelled_seen = 1'b1;
      race_outcome($sformatf("A+%0d cancelled", offset));
    end else begin
      fail($sformatf("%s: neither opened with four sections nor cancelled: %s", race_label, race_seen()));
      race_outcome($sformatf("A+%0d neither", offset));
    end
    race_expected += 4;
  endtask

  task automatic race_srs_opening();
    int last_opened;
    bit cancelled_seen;

    phase          = "step 8 ARM_CLEAR and opening";
    last_opened    = -1;
    cancelled_seen = 1'b0;
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      pulse_core_reset();
      race_srs_trial_opening(offset, last_opened, cancelled_seen);
    end
    race_summary();
    if (last_opened < 0 || last_opened == RACE_LAST)
      fail($sformatf("%s: no offset from A+%0d to A+%0d separates opening from cancelling (last opened %0d)",
                     phase, RACE_FIRST, RACE_LAST, last_opened));
    else
      note($sformatf("%s: the symbol start at A+%0d is the last that opens", phase, last_opened));
    srs_clear_cycle = last_opened;

    // without a core reset between the trials
    phase = "step 8 ARM_CLEAR and opening, repeated";
    pulse_core_reset();
    for (int trial = 0; trial < 8; trial++) begin
      cancelled_seen = 1'b0;
      race_srs_trial_opening(6, last_opened, cancelled_seen);
    end
    race_summary();
  endtask

  // The first kept subcarrier is 1,200, long after the clear
  task automatic race_srs_late_sample_trial(input int offset);
    srs_race(offset, 100, 0, 1320);
    require_occupancy(FREE_BANKS);
    if (race_quiet(FREE_BANKS)) begin
      race_outcome($sformatf("A+%0d cancelled", offset));
    end else begin
      fail($sformatf("%s: not cancelled: %s", race_label, race_seen()));
      race_outcome($sformatf("A+%0d not cancelled", offset));
    end
  endtask

  task automatic race_srs_late_sample();
    phase = "step 9 ARM_CLEAR before the first sample";
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      pulse_core_reset();
      race_srs_late_sample_trial(offset);
    end
    race_summary();
    phase = "step 9 ARM_CLEAR before the first sample, repeated";
    pulse_core_reset();
    for (int trial = 0; trial < 4; trial++)
      race_srs_late_sample_trial(6);
    race_summary();

    // Stream 0's symbol is a data symbol only if the clear came before its
    // start, and streams 1 to 3 always are
    phase = "step 9 ARM_CLEAR before the first sample, DATA_EN set";
    for (int offset = 4; offset <= 7; offset++) begin
      pulse_core_reset();
      write_okay(ADDR_CTRL, 32'h00000001);
      write_okay(ADDR_DATA_RANGE, range_word(0, RACE_PRBS));
      srs_race(offset, 100, 0, 1320);
      require_occupancy(FREE_BANKS);
      if (race_after.discards != race_before.discards || race_after.drop_fft != race_before.drop_fft
          || race_after.status != SENT)
        fail($sformatf("%s: %s, expected nothing discarded", race_label, race_seen()));
      if (race_sections == 4 && sections_matched(race_expected, 4)
          && race_after.sections == race_before.sections + 4) begin
        race_outcome($sformatf("A+%0d stream 0 data", offset));
      end else if (race_sections == 3 && !sections_matched(race_expected, 1)
                   && sections_matched(race_expected + 1, 3) && race_after.sections == race_before.sections + 3) begin
        waive_sections(race_expected, 1);
        race_outcome($sformatf("A+%0d stream 0 none", offset));
      end else begin
        fail($sformatf("%s: expected the data sections of streams 1 to 3, and of stream 0 or none: %s",
                       race_label, race_seen()));
        race_outcome($sformatf("A+%0d neither", offset));
      end
      race_expected += 4;
    end
    race_summary();
  endtask

  // Stream 0's region has begun and kept nothing when stream 1's
  // start interrupts it
  task automatic race_srs_interrupt();
    phase = "step 10 ARM_CLEAR and an interrupted region";
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      pulse_core_reset();
      srs_race(offset, 100, 200, 1320);
      require_occupancy(FREE_BANKS);
      if (race_quiet(FREE_BANKS))
        race_outcome($sformatf("A+%0d cancelled", offset));
      else if (race_discarded(0, RACE_KEPT, FREE_BANKS))
        race_outcome($sformatf("A+%0d discarded", offset));
      else begin
        fail($sformatf("%s: neither cancelled nor discarded and freed: %s", race_label, race_seen()));
        race_outcome($sformatf("A+%0d neither", offset));
      end
      write_okay(ADDR_SRS_ARM, srs_word(4, 4, 4, 0, 100, RACE_PRBS));
    end
    race_summary();
  endtask

  // The first sample finds no bank. At the last offset that opens with a
  // bank free (step 8) it meets the clear and must be cancelled.
  task automatic race_srs_no_bank();
    phase = "step 11 ARM_CLEAR and a first sample without a bank";
    if (srs_clear_cycle < 0)
      fail($sformatf("%s: step 8 found no offset at which the first sample meets the clear", phase));
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      pulse_core_reset();
      hold_every_bank();
      srs_race(offset, 0, 0, 120);
      if (offset < srs_clear_cycle) begin
        if (!race_discarded(0, RACE_KEPT, BANKS_HELD))
          fail($sformatf("%s: first sample before the clear's cycle A+%0d, expected discarded and freed: %s",
                         race_label, srs_clear_cycle, race_seen()));
      end else if (!race_quiet(BANKS_HELD)) begin
        fail($sformatf("%s: first sample in or after the clear's cycle A+%0d, expected cancelled and not counted: %s",
                       race_label, srs_clear_cycle, race_seen()));
      end
      if (race_after.discards == race_before.discards)
        race_outcome($sformatf("A+%0d cancelled", offset));
      else
        race_outcome($sformatf("A+%0d discarded", offset));
      release_every_bank();
      require_occupancy(FREE_BANKS);
    end
    race_summary();
  endtask

  // Stream 0 alone from a frame start, PRACH_ARM S 1. ARM_CLEAR is
  // accepted offset cycles after the edge that takes the last DFE sample
  // of FIR output 1, the window's first sample.
  task automatic window_race(input int offset, input bit banks_held);
    dfe_step_t alone;
    longint    clear_edge;

    race_label     = $sformatf("%s, ARM_CLEAR %0d cycles after output 1", phase, offset);
    race_occupancy = "";
    pulse_core_reset();
    if (banks_held)
      hold_every_bank();
    write_okay(ADDR_PRACH_ARM, prach_word(1, 16'h0E01));
    read_counters(race_before);
    race_sections = sections_received;

    clear_edge         = core_edge + 400;
    clear_edge        += clear_edge % 2;
    alone              = dfe_round_robin(600, 32'hBCBC0000, SHIFT_NONE, 1'b1);
    alone.order_length = 3'd1;
    alone.order        = {2'd0, 2'd0, 2'd0, 2'd0};
    dfe_hold_until     = clear_edge - offset - 191;
    dfe_push(alone);
    clear_at(clear_edge);

    dfe_wait_idle();
    wait_cycles(200);
    read_counters(race_after);
    race_sections = sections_received - race_sections;
  endtask

  task automatic race_prach();
    phase = "step 12 ARM_CLEAR and a window opening";
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
      window_race(offset, 1'b0);
      if (race_quiet(32'h00070101)) begin
        if (window_clear_cycle < 0)
          window_clear_cycle = offset;
        race_outcome($sformatf("%0d opened", offset));
      end else if (race_quiet(FREE_BANKS)) begin
        if (window_clear_cycle >= 0)
          fail($sformatf("%s: cancelled, although the window opened at %0d cycles", race_label, window_clear_cycle));
        race_outcome($sformatf("%0d cancelled", offset));
      end else begin
        fail($sformatf("%s: neither opened nor cancelled: %s", race_label, race_seen()));
        race_outcome($sformatf("%0d neither", offset));
      end
    end
    race_summary();
    if (window_clear_cycle <= WINDOW_FIRST)
      fail($sformatf("%s: no offset from %0d to %0d cycles separates cancelling from opening", phase,
                     WINDOW_FIRST, WINDOW_LAST));
    else
      note($sformatf("%s: a clear %0d cycles after output 1 is the first that meets the window's first sample",
                     phase, window_clear_cycle));

    phase = "step 12 ARM_CLEAR and a window without a bank";
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
      window_race(offset, 1'b1);
      if (window_clear_cycle >= 0 && offset > window_clear_cycle) begin
        if (!race_discarded(4096, 0, 32'h00000901))
          fail($sformatf("%s: first sample before the clear, expected discarded: %s", race_label, race_seen()));
      end else if (!race_quiet(BANKS_HELD)) begin
        fail($sformatf("%s: first sample in or after the clear's cycle (%0d cycles), expected cancelled and not counted: %s",
                       race_label, window_clear_cycle, race_seen()));
      end
      if (race_after.discards == race_before.discards)
        race_outcome($sformatf("%0d cancelled", offset));
      else
        race_outcome($sformatf("%0d discarded", offset));
      release_every_bank();
      require_occupancy(window_clear_cycle >= 0 && offset > window_clear_cycle ? 32'h00080101 : FREE_BANKS);
    end
    race_summary();
    pulse_core_reset();
  endtask

  // ----------------------------------------------------------------------
  // align
  // ----------------------------------------------------------------------

  task automatic run_align();
    longint segment_a;

    run_start(600000, 1'b1);
    write_fir(FIR_SET_B);
    write_okay(ADDR_NCO_FCW, 32'h01234567);

    // segment A leaves streams 0, 1 and 3 off group count 0
    phase = "segment A";
    dfe_push(dfe_round_robin(2976, 32'h13130000, SHIFT_BY_TWO, 1'b1));
    while (dfe_offered < 4 * 1500)
      @(negedge core_clk);
    write_okay(ADDR_NCO_FCW, 32'hFEDCBA98);
    dfe_push(dfe_continue(1, 3, {2'd0, 2'd3, 2'd1, 2'd0}, 1'b0));
    dfe_push(dfe_continue(23, 2, {2'd0, 2'd0, 2'd1, 2'd0}, 1'b0));
    dfe_wait_idle();
    segment_a = dfe_offered;

    phase = "window after the realignment";
    check_point(1);
    write_okay(ADDR_PRACH_ARM, prach_word(2, 16'h0A1C));
    dfe_push(dfe_round_robin(48000, 32'h14140000, SHIFT_BY_TWO, 1'b1));
    while (dfe_offered < segment_a + 4 * 20000)
      @(negedge core_clk);
    write_okay(ADDR_NCO_FCW, 32'h80000001);
    dfe_push(dfe_continue(50496, 4, {2'd3, 2'd1, 2'd2, 2'd0}, 1'b1));
    dfe_wait_idle();

    wait_all_sections();
    check_point(2);
    report_figures(1'b1, 1'b0);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // order
  // ----------------------------------------------------------------------

  task automatic run_order();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      answered;
    int          ends_before;
    int          gap;
    int          checked;

    run_start(200000, 1'b1);
    order_checked = 1'b1;
    tready_level  = 1'b0;
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_DATA_RANGE, range_word(0, 69));
    write_okay(ADDR_SRS_ARM, srs_word(2, 1, 4, 1, 10, 40));

    // occasions complete while disp_tready is low
    phase = "occasions held";
    fft_seed(32'hCCCC0000);
    fft_push(2'd0, 5'd2, 4'd0, 828);
    fft_push(2'd0, 5'd2, 4'd1, 600);
    fft_push(2'd1, 5'd2, 4'd1, 600);
    fft_push_symbol(5'd2, 4'd2, 828);
    fft_push(2'd2, 5'd2, 4'd1, 600);
    fft_push(2'd3, 5'd2, 4'd1, 600);
    fft_wait_idle();
    check_point(1);
    tready_level = 1'b1;
    wait_sections(9);

    // write and read of one register offered in the same cycle
    phase = "write and read together";
    fork
      axil_write(ADDR_IRQ_ENABLE, 32'h00000005, write_response);
      axil_read(ADDR_IRQ_ENABLE, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("IRQ_ENABLE write answered %s and read %s", response_name(write_response),
                     response_name(read_response)));
    if (write_accept_edge == read_accept_edge) begin
      if (data !== 32'h5)
        fail($sformatf("read accepted with the write of IRQ_ENABLE 0x5 returned 0x%08x", data));
    end else begin
      note($sformatf("write and read of IRQ_ENABLE accepted at cycles %0d and %0d, not together, read 0x%08x",
                     write_accept_edge, read_accept_edge, data));
    end

    // W1C of STATUS.SENT swept against the last beats
    phase       = "STATUS sweep";
    ends_before = occasion_ends;
    gap         = 0;
    checked     = 0;
    fft_push_symbol(5'd2, 4'd3, 828);
    while (occasion_ends < ends_before + 4) begin
      write_okay(ADDR_STATUS, 32'h00000004);
      answered = write_answer_edge;
      wait_cycles(gap);
      gap = (gap + 1) % 9;

      // A last beat between the W1C answer and a read, four cycles clear of
      // the read, must show in SENT
      repeat (2) begin
        read_okay(ADDR_STATUS, data);
        for (int k = ends_before; k < occasion_ends; k++)
          if (answered < occasion_end_edge[k % OCCASION_ENDS]
              && occasion_end_edge[k % OCCASION_ENDS] + 4 <= read_accept_edge) begin
            checked++;
            if (!data[2])
              fail($sformatf("STATUS.SENT clear after the last beat at cycle %0d, W1C answered at cycle %0d",
                             occasion_end_edge[k % OCCASION_ENDS], answered));
          end
      end
    end
    note($sformatf("STATUS.SENT checked %0d times after last beats", checked));
    if (checked == 0)
      fail("STATUS sweep checked no last beat");

    wait_all_sections();
    check_point(2);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // entries
  // ----------------------------------------------------------------------

  task automatic run_entries();
    run_start(100000, 1'b1);
    tready_level = 1'b0;
    write_okay(ADDR_CTRL, 32'h00000001);
    fft_seed(32'hDDDD0000);

    // third section still filling when disp_tready rises
    phase = "section filling";
    write_okay(ADDR_DATA_RANGE, range_word(0, 2));
    fft_push(2'd0, 5'd3, 4'd0, 24);
    fft_push(2'd1, 5'd3, 4'd0, 24);
    fft_wait_idle();
    write_okay(ADDR_DATA_RANGE, range_word(0, 85));
    fft_push(2'd2, 5'd3, 4'd0, 1020);
    while (fft_offered < 48 + 500)
      @(negedge core_clk);
    tready_level = 1'b1;
    wait_sections(3);

    // four armed occasions and eight data sections
    phase        = "every entry held";
    tready_level = 1'b0;
    write_okay(ADDR_SRS_ARM, srs_word(4, 2, 2, 1, 0, 2));
    write_okay(ADDR_SRS_ARM, srs_word(5, 2, 4, 3, 1, 4));
    write_okay(ADDR_SRS_ARM, srs_word(6, 2, 2, 0, 5, 3));
    write_okay(ADDR_SRS_ARM, srs_word(7, 2, 4, 0, 0, 1));
    write_okay(ADDR_DATA_RANGE, range_word(0, 86));
    fft_push_symbol(5'd3, 4'd1, 1032);
    fft_wait_idle();
    check_point(1);
    tready_level = 1'b1;
    wait_sections(11);

    // one symbol number in four slots
    phase = "SRS occasions";
    fft_push_symbol(5'd5, 4'd2, 60);
    fft_push_symbol(5'd7, 4'd2, 12);
    fft_push_symbol(5'd4, 4'd2, 24);
    fft_push_symbol(5'd6, 4'd2, 96);
    fft_wait_idle();
    wait_sections(27);

    // section interrupted with nothing else held
    phase = "interrupted section";
    write_okay(ADDR_DATA_RANGE, range_word(0, 10));
    fft_push(2'd0, 5'd6, 4'd3, 60);
    fft_push(2'd0, 5'd6, 4'd4, 120);
    fft_wait_idle();

    wait_all_sections();
    check_point(2);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // release
  // ----------------------------------------------------------------------

  task automatic run_release();
    logic [31:0] data;

    run_start(100000, 1'b1);
    order_checked = 1'b1;
    write_okay(ADDR_CTRL, 32'h00000001);
    fft_seed(32'hEEEE0000);

    // Each armed entry in turn loses stream 1's region while stream 0 holds
    // a bank of its own
    phase = "discarded SRS occasions";
    for (int symbol = 0; symbol < 4; symbol++)
      write_okay(ADDR_SRS_ARM, srs_word(9, symbol, 2, 0, 0, 100));
    for (int symbol = 0; symbol < 4; symbol++) begin
      fft_push(2'd0, 5'd9, 4'(symbol), 1200);
      fft_push(2'd1, 5'd9, 4'(symbol), 300);
      fft_push(2'd2, 5'd9, 4'(symbol), 1200);
      fft_push(2'd3, 5'd9, 4'(symbol), 1200);
    end
    fft_wait_idle();
    check_point(1);

    // seven sections held and the eighth interrupted
    phase        = "interrupted eighth section";
    tready_level = 1'b0;
    write_okay(ADDR_DATA_RANGE, range_word(1, 86));
    fft_push(2'd0, 5'd10, 4'd0, 1044);
    fft_push(2'd1, 5'd10, 4'd0, 1044);
    fft_push(2'd2, 5'd10, 4'd0, 1044);
    fft_push(2'd3, 5'd10, 4'd0, 700);
    fft_wait_idle();
    write_okay(ADDR_CTRL, 32'h00000000);
    fft_push(2'd3, 5'd10, 4'd1, 24);
    fft_wait_idle();
    check_point(2);
    tready_level = 1'b1;
    wait_sections(7);

    phase        = "every entry taken again";
    tready_level = 1'b0;
    write_okay(ADDR_CTRL, 32'h00000001);
    fft_push_symbol(5'd10, 4'd2, 1044);
    fft_wait_idle();
    check_point(3);
    tready_level = 1'b1;
    wait_sections(15);

    // Each SRS occasion opens straight after a data section, and both wait
    // behind a larger one, so the age order alone decides
    phase = "age order";
    write_okay(ADDR_DATA_RANGE, range_word(0, 20));
    for (int symbol = 1; symbol <= 7; symbol += 2)
      write_okay(ADDR_SRS_ARM, srs_word(11, symbol, 2, 0, 0, 2));
    for (int symbol = 0; symbol <= 6; symbol += 2) begin
      tready_level = 1'b0;
      fft_push(2'd0, 5'd11, 4'(symbol), 240);
      fft_push(2'd1, 5'd11, 4'(symbol), 240);
      fft_push_symbol(5'd11, 4'(symbol + 1), 24);
      fft_wait_idle();
      wait_cycles(32);
      tready_level = 1'b1;
      wait_sections(15 + 3 * (symbol + 2));
    end

    // STATUS.SENT after every last beat that waited with the next section behind it
    phase        = "last beats held";
    tready_level = 1'b0;
    for (int number = 0; number < 8; number++) begin
      fft_wait_idle();
      write_okay(ADDR_DATA_RANGE, range_word(0, number + 1));
      fft_push(2'd0, 5'd12, 4'(number), 12 * (number + 1));
    end
    fft_wait_idle();
    last_beats_allowed = last_beats_taken;
    tready_hold_last   = 1'b1;
    for (int number = 0; number < 8; number++) begin
      while (!(disp_tvalid && disp_tlast && last_beats_taken == last_beats_allowed))
        @(negedge core_clk);
      wait_cycles(16);
      write_okay(ADDR_STATUS, 32'h00000004);
      read_expect(ADDR_STATUS, 32'h00000000, 32'h00000004);
      last_beats_allowed++;
      while (last_beats_taken < last_beats_allowed)
        @(negedge core_clk);
      wait_cycles(8);
      read_okay(ADDR_STATUS, data);
      if (!data[2])
        fail($sformatf("STATUS.SENT clear after the last beat of held section %0d", number));
    end
    tready_hold_last = 1'b0;
    tready_level     = 1'b1;

    wait_all_sections();
    check_point(4);
    close_run();
  endtask

  // ----------------------------------------------------------------------
  // skew
  // ----------------------------------------------------------------------

  // One access meets a core reset entry while a beat waits at the dispatch
  // port. core_rst_n falls before edge fall, whose parity is given, and the
  // access is offered first at cfg_clk edge entry + 2 step.
  localparam int RESET_PULSE = 16;

  task automatic reset_entry_trial(input bit is_write, input int step, input int parity);
    longint      fall;
    longint      entry;
    longint      rise;
    longint      reopen;
    longint      offered;
    longint      accepted;
    logic [31:0] data;
    logic [1:0]  response;
    string       access;

    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_DATA_RANGE, range_word(0, 1));
    fft_push(2'd0, 5'd0, 4'd0, 12);
    fft_wait_idle();
    for (int k = 0; k < 64 && !disp_tvalid; k++)
      @(negedge core_clk);
    if (!disp_tvalid) begin
      fail("no beat waiting at the dispatch port before the core reset");
      return;
    end

    // The synchronizer asserts at fall + 1, and the core enters reset at
    // the next cfg_clk edge. Accesses are accepted again from the second
    // cfg_clk edge after the synchronizer releases at rise + 1.
    fall     = core_edge + 16;
    fall    += (fall % 2 != parity) ? 1 : 0;
    entry    = (fall % 2 == 0) ? fall + 2 : fall + 3;
    rise     = fall + RESET_PULSE;
    reopen   = ((rise + 1) % 2 == 0) ? rise + 5 : rise + 4;
    offered  = entry + 2 * step;
    accepted = -1;
    if (is_write)
      access = "write";
    else
      access = "read";
    access = $sformatf("%s offered at cycle %0d, core_rst_n falling before cycle %0d, entry at cycle %0d",
                       access, offered, fall, entry);

    fork
      begin
        wait_for_edge(fall);
        core_rst_n = 1'b0;
        wait_for_edge(rise);
        core_rst_n = 1'b1;
      end
      begin
        wait_for_edge(offered - 1);
        if (is_write) begin
          axil_write(ADDR_IRQ_ENABLE, 32'h00000000, response);
          accepted = write_accept_edge;
          data     = 32'h0;
        end else begin
          axil_read(ADDR_ID, data, response);
          accepted = read_accept_edge;
        end
      end
      begin
        wait_for_edge(entry);
        if (!disp_tvalid)
          fail($sformatf("%s: disp_tvalid low in the cycle before the entry edge", access));
        wait_for_edge(entry + 1);
        if (disp_tvalid)
          fail($sformatf("%s: disp_tvalid high in the cycle after the entry edge", access));
      end
    join

    if (accepted > entry && accepted < reopen)
      fail($sformatf("%s: accepted at cycle %0d, with the core in reset until the shell sees it leave at cycle %0d",
                     access, accepted, reopen - 2));
    else if (accepted == entry && (response !== SLVERR || data !== 32'h0))
      fail($sformatf("%s: accepted at the entry edge and answered %s with 0x%08x, expected SLVERR with 0",
                     access, response_name(response), data));
    else if (accepted >= reopen && (response !== OKAY || (!is_write && data !== ID_VALUE)))
      fail($sformatf("%s: accepted at cycle %0d after the reset and answered %s with 0x%08x",
                     access, accepted, response_name(response), data));
    else if (accepted < entry && !(response === OKAY && (is_write || data === ID_VALUE))
             && !(response === SLVERR && data === 32'h0))
      fail($sformatf("%s: accepted at cycle %0d before the entry and answered %s with 0x%08x",
                     access, accepted, response_name(response), data));
    wait_cycles(16);
  endtask

  task automatic run_skew();
    dfe_step_t  lead;
    logic [1:0] response;
    int         pulses [2] = '{3, 16};
    string      answers;

    run_start(600000, 1'b1);

    // The reset pin falls 0 to 7 core_clk cycles after the write is offered
    // and stays low for the shortest pulse or for 16 cycles. Only a write
    // offered with the falling pin is sure to be in flight at the reset.
    phase = "writes at core resets";
    foreach (pulses[p]) begin
      answers = "";
      for (int delay = 0; delay < 8; delay++) begin
        @(posedge cfg_clk);
        @(negedge core_clk);
        fork
          begin
            axil_write(ADDR_IRQ_ENABLE, 32'h00000007, response);
            answers = {answers, " ", response_name(response)};
            if (response !== SLVERR && (delay == 0 || response !== OKAY))
              fail($sformatf("write offered %0d cycles before a %0d-cycle core reset answered %s",
                             delay, pulses[p], response_name(response)));
          end
          begin
            wait_cycles(delay);
            core_rst_n = 1'b0;
            wait_cycles(pulses[p]);
            core_rst_n = 1'b1;
          end
        join
        wait_cycles(16);
      end
      note($sformatf("writes before a %0d-cycle core reset answered%s", pulses[p], answers));
    end

    // both core_clk phases of the fall, reads and writes from three cfg_clk
    // edges before the entry to three after it
    phase        = "step 1b reset entry";
    tready_level = 1'b0;
    fft_seed(32'h16160000);
    for (int parity = 0; parity < 2; parity++)
      for (int kind = 0; kind < 2; kind++)
        for (int step = -3; step <= 3; step++)
          reset_entry_trial(kind == 1, step, parity);
    tready_level = 1'b1;

    phase = "configuration";
    write_fir(FIR_SET_A);
    write_okay(ADDR_NCO_FCW, 32'h1F2E3D4C);
    write_okay(ADDR_CTRL, 32'h00000001);
    write_okay(ADDR_PRACH_ARM, prach_word(1, 16'h0C31));

    // stream 0 alone for 328 samples, then all four
    phase             = "window with stream 0 ahead";
    lead              = dfe_round_robin(328, 32'h15150000, SHIFT_BY_ONE, 1'b1);
    lead.order_length = 3'd1;
    lead.order        = {2'd0, 2'd0, 2'd0, 2'd0};
    dfe_push(lead);
    dfe_push(dfe_continue(98400, 4, {2'd3, 2'd2, 2'd1, 2'd0}, 1'b0));
    dfe_wait_idle();

    wait_all_sections();
    check_point(1);
    close_run();
  endtask
