// ----------------------------------------------------------------------
// prax_tb.sv    PRAX top-level self-checking testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module prax_tb;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic         core_clk         = 1'b0;
  logic         cfg_clk          = 1'b0;
  logic         core_rst_n       = 1'b0;
  logic         cfg_rst_n        = 1'b0;

  logic         dfe_valid        = 1'b0;
  logic [1:0]   dfe_stream       = 2'd0;
  logic [15:0]  dfe_i            = 16'd0;
  logic [15:0]  dfe_q            = 16'd0;
  logic         dfe_frame_start  = 1'b0;

  logic         fft_valid        = 1'b0;
  logic [1:0]   fft_stream       = 2'd0;
  logic [15:0]  fft_i            = 16'd0;
  logic [15:0]  fft_q            = 16'd0;
  logic         fft_symbol_start = 1'b0;
  logic [3:0]   fft_symbol       = 4'd0;
  logic [4:0]   fft_slot         = 5'd0;

  logic [127:0] disp_tdata;
  logic         disp_tvalid;
  logic         disp_tready      = 1'b1;
  logic         disp_tlast;
  logic         disp_tuser;

  logic [11:0]  axil_awaddr      = 12'd0;
  logic         axil_awvalid     = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata       = 32'd0;
  logic [3:0]   axil_wstrb       = 4'hF;
  logic         axil_wvalid      = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready      = 1'b1;
  logic [11:0]  axil_araddr      = 12'd0;
  logic         axil_arvalid     = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready      = 1'b1;
  logic         irq;

  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;
  logic [7:0]   scan_in          = 8'd0;
  logic [7:0]   scan_out;

  prax dut (.*);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // cfg_clk toggles on every core_clk rising edge in the same process, so
  // both clocks rise in one time step without a delta-cycle race.
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Edge number, read before the edge updates it
  longint core_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;

  // The checks on accept edges take cfg_clk edges as the even ones
  always @(posedge cfg_clk)
    if (core_edge % 2 != 0)
      abort($sformatf("cfg_clk rose at odd core_clk edge %0d", core_edge));

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  string  test_name       = "workload";
  int     failures        = 0;
  string  first_failure   = "";
  longint watchdog_cycles = 100000;
  string  phase           = "reset";

  function automatic void fail(input string text, input bit always_shown = 1'b0);
    failures++;
    if (failures <= 100 || always_shown || phase == "end of run")
      $display("CHECK FAILED at core cycle %0d (%s): %s", core_edge, phase, text);
    if (failures == 1)
      first_failure = text;
  endfunction

  function automatic void note(input string text);
    $display("note at core cycle %0d: %s", core_edge, text);
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d check(s) failed, first: %s", test_name, failures, first_failure);
    $finish;
  endtask

  task automatic abort(input string text);
    fail(text, 1'b1);
    finish_run();
  endtask

  always @(posedge core_clk)
    if (core_edge >= watchdog_cycles)
      abort($sformatf("watchdog time-out after %0d core_clk cycles while in %s", core_edge, phase));

  // ----------------------------------------------------------------------
  // Reset synchronizer models
  // ----------------------------------------------------------------------

  // Each pipe follows its pin through two stages of its own clock, so bit 1
  // low means the domain's synchronizer holds reset during the current
  // cycle. The shell takes the core's synchronized reset at each cfg_clk
  // edge.
  logic [1:0] core_reset_pipe = 2'b00;
  logic [1:0] cfg_reset_pipe  = 2'b00;
  logic       core_reset_copy = 1'b0;
  int         cfg_reset_edges = 0;
  bit         checks_armed    = 1'b0;

  always @(posedge core_clk) core_reset_pipe <= {core_reset_pipe[0], core_rst_n};

  always @(posedge cfg_clk) begin
    cfg_reset_pipe  <= {cfg_reset_pipe[0], cfg_rst_n};
    core_reset_copy <= test_mode ? core_rst_n : core_reset_pipe[1];
    cfg_reset_edges <= cfg_reset_pipe[1] ? 0 : cfg_reset_edges + 1;
  end

  // The core enters reset only at the cfg_clk edge at which the shell has
  // taken the synchronizer's output, and leaves it with the synchronizer.
  // With test_mode high the pin replaces the synchronizer, so the core's
  // registers take the reset at the next core_clk edge, and the outputs
  // that the reset gates may already follow the pin before it.
  wire core_in_reset  = test_mode ? !core_reset_pipe[0] : !core_reset_pipe[1] && !core_reset_copy;
  wire core_pin_reset = test_mode && !core_rst_n;
  wire core_running   = !core_in_reset;
  wire shell_running  = cfg_reset_pipe[1];
  wire shell_accepts  = cfg_reset_pipe[1] && core_reset_copy;

  // The shell's model has no test-mode path
  always @(posedge cfg_clk)
    if (test_mode && !cfg_rst_n)
      abort("cfg_rst_n low with test_mode high, which the bench does not model");

  // Outputs are judged only once both resets have reached every flop
  always @(posedge core_clk)
    if (core_edge == 8)
      checks_armed <= 1'b1;

  // ----------------------------------------------------------------------
  // Parts
  // ----------------------------------------------------------------------

  `include "prax_tb_axil.svh"
  `include "prax_tb_stimulus.svh"
  `include "prax_tb_dispatch.svh"
  `include "prax_tb_runs.svh"

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s", test_name);
    crc_table_fill();

    case (test_name)
      "workload":     run_workload();
      "srs":          run_srs();
      "refusals":     run_refusals();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "backpressure": run_backpressure();
      "discard":      run_discard();
      "align":        run_align();
      "order":        run_order();
      "entries":      run_entries();
      "release":      run_release();
      "skew":         run_skew();
      default:        abort($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
