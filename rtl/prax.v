// ----------------------------------------------------------------------
// prax.v    PRAX top, uplink PRACH and SRS extraction scheduler
// ----------------------------------------------------------------------

module prax #(
    parameter OCC_ENTRIES = 12
) (
    input  wire         core_clk,
    input  wire         cfg_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,

    input  wire         dfe_valid,
    input  wire [1:0]   dfe_stream,
    input  wire [15:0]  dfe_i,
    input  wire [15:0]  dfe_q,
    input  wire         dfe_frame_start,

    input  wire         fft_valid,
    input  wire [1:0]   fft_stream,
    input  wire [15:0]  fft_i,
    input  wire [15:0]  fft_q,
    input  wire         fft_symbol_start,
    input  wire [3:0]   fft_symbol,
    input  wire [4:0]   fft_slot,

    output wire [127:0] disp_tdata,
    output wire         disp_tvalid,
    input  wire         disp_tready,
    output wire         disp_tlast,
    output wire         disp_tuser,

    input  wire [11:0]  axil_awaddr,
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    output wire [1:0]   axil_bresp,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    input  wire [11:0]  axil_araddr,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire         irq,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Scan chains are stitched by the flow, which rewires these ports
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire core_rst;
    wire core_reset_request;
    wire core_reset_seen;
    wire cfg_rst;

    // The core enters reset at the cfg_clk edge at which the shell takes
    // the request, so the shell's ready outputs are already low at every
    // later cfg_clk edge
    prax_reset_sync u_core_reset_sync (
        .clk           (core_clk),
        .reset_n_pin   (core_rst_n),
        .test_mode     (test_mode),
        .enter         (core_reset_seen),
        .reset_request (core_reset_request),
        .reset_out     (core_rst)
    );

    prax_reset_sync u_cfg_reset_sync (
        .clk           (cfg_clk),
        .reset_n_pin   (cfg_rst_n),
        .test_mode     (test_mode),
        .enter         (1'b1),
        .reset_request (),
        .reset_out     (cfg_rst)
    );

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    wire        shell_clear;
    wire        request_toggle;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire        response_toggle;
    wire [1:0]  response_code;
    wire [31:0] response_data;
    wire        irq_level;

    wire         data_enable;
    wire [8:0]   data_prb_start;
    wire [8:0]   data_prb_count;
    wire [31:0]  nco_fcw;
    wire [431:0] fir_coef;
    wire         arm_request;
    wire         arm_kind;
    wire [31:0]  arm_data;
    wire         arm_clear;
    wire         arm_done;
    wire         arm_accepted;

    wire [12:0] drop_dfe_add;
    wire [12:0] drop_fft_add;
    wire        discard_dfe;
    wire        discard_fft;
    wire        occasion_sent;
    wire        section_sent;
    wire [7:0]  live_armed;
    wire [7:0]  live_total;
    wire [3:0]  free_banks;
    wire [13:0] frame_position;
    wire        frame_aligned;

    prax_axil_slave u_axil_slave (
        .cfg_clk            (cfg_clk),
        .cfg_rst            (cfg_rst),
        .core_reset_request (core_reset_request),
        .core_reset_seen    (core_reset_seen),
        .scan_en            (scan_en),
        .axil_awaddr        (axil_awaddr),
        .axil_awvalid       (axil_awvalid),
        .axil_awready       (axil_awready),
        .axil_wdata         (axil_wdata),
        .axil_wvalid        (axil_wvalid),
        .axil_wready        (axil_wready),
        .axil_bresp         (axil_bresp),
        .axil_bvalid        (axil_bvalid),
        .axil_bready        (axil_bready),
        .axil_araddr        (axil_araddr),
        .axil_arvalid       (axil_arvalid),
        .axil_arready       (axil_arready),
        .axil_rdata         (axil_rdata),
        .axil_rresp         (axil_rresp),
        .axil_rvalid        (axil_rvalid),
        .axil_rready        (axil_rready),
        .irq                (irq),
        .shell_clear        (shell_clear),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .response_toggle    (response_toggle),
        .response_code      (response_code),
        .response_data      (response_data),
        .irq_level          (irq_level)
    );

    prax_regs #(
        .OCC_ENTRIES (OCC_ENTRIES)
    ) u_regs (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .shell_clear     (shell_clear),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_code   (response_code),
        .response_data   (response_data),
        .irq_level       (irq_level),
        .data_enable     (data_enable),
        .data_prb_start  (data_prb_start),
        .data_prb_count  (data_prb_count),
        .nco_fcw         (nco_fcw),
        .fir_coef        (fir_coef),
        .arm_request     (arm_request),
        .arm_kind        (arm_kind),
        .arm_data        (arm_data),
        .arm_clear       (arm_clear),
        .arm_done        (arm_done),
        .arm_accepted    (arm_accepted),
        .drop_dfe_add    (drop_dfe_add),
        .drop_fft_add    (drop_fft_add),
        .discard_dfe     (discard_dfe),
        .discard_fft     (discard_fft),
        .occasion_sent   (occasion_sent),
        .section_sent    (section_sent),
        .live_armed      (live_armed),
        .live_total      (live_total),
        .free_banks      (free_banks),
        .frame_position  (frame_position),
        .frame_aligned   (frame_aligned)
    );

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    wire        nco_valid;
    wire [1:0]  nco_stream;
    wire        nco_first;
    wire [15:0] nco_i;
    wire [15:0] nco_q;
    wire [15:0] nco_cos;
    wire [15:0] nco_sin;
    wire        stream0_aligned;

    wire        mix_valid;
    wire [1:0]  mix_stream;
    wire        mix_first;
    wire [15:0] mix_i;
    wire [15:0] mix_q;

    wire        cic_valid;
    wire [1:0]  cic_stream;
    wire [31:0] cic_sample;
    wire        cic_last;
    wire        cic_restart;
    wire        cic_frame;

    wire        fir_valid;
    wire [1:0]  fir_stream;
    wire [31:0] fir_sample;
    wire [13:0] fir_index;

    prax_nco u_nco (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .dfe_valid       (dfe_valid),
        .dfe_stream      (dfe_stream),
        .dfe_i           (dfe_i),
        .dfe_q           (dfe_q),
        .dfe_frame_start (dfe_frame_start),
        .nco_fcw         (nco_fcw),
        .nco_valid       (nco_valid),
        .nco_stream      (nco_stream),
        .nco_first       (nco_first),
        .nco_i           (nco_i),
        .nco_q           (nco_q),
        .nco_cos         (nco_cos),
        .nco_sin         (nco_sin),
        .stream0_aligned (stream0_aligned)
    );

    prax_mixer u_mixer (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .nco_valid  (nco_valid),
        .nco_stream (nco_stream),
        .nco_first  (nco_first),
        .nco_i      (nco_i),
        .nco_q      (nco_q),
        .nco_cos    (nco_cos),
        .nco_sin    (nco_sin),
        .mix_valid  (mix_valid),
        .mix_stream (mix_stream),
        .mix_first  (mix_first),
        .mix_i      (mix_i),
        .mix_q      (mix_q)
    );

    prax_cic u_cic (
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .mix_valid   (mix_valid),
        .mix_stream  (mix_stream),
        .mix_first   (mix_first),
        .mix_i       (mix_i),
        .mix_q       (mix_q),
        .cic_valid   (cic_valid),
        .cic_stream  (cic_stream),
        .cic_sample  (cic_sample),
        .cic_last    (cic_last),
        .cic_restart (cic_restart),
        .cic_frame   (cic_frame)
    );

    prax_fir u_fir (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .cic_valid       (cic_valid),
        .cic_stream      (cic_stream),
        .cic_sample      (cic_sample),
        .cic_last        (cic_last),
        .cic_restart     (cic_restart),
        .cic_frame       (cic_frame),
        .fir_coef        (fir_coef),
        .stream0_aligned (stream0_aligned),
        .fir_valid       (fir_valid),
        .fir_stream      (fir_stream),
        .fir_sample      (fir_sample),
        .fir_index       (fir_index),
        .frame_position  (frame_position),
        .frame_aligned   (frame_aligned)
    );

    // ------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------

    wire        prach_load;
    wire [13:0] prach_start;
    wire [4:0]  prach_entry;
    wire        prach_bank_request;

    wire [7:0]                  bank_free;
    wire                        clear_pending;
    wire [OCC_ENTRIES-1:8]      entry_cancel;

    // Data entries 0 to 7, arm entries from 8
    wire [7:0]                  entry_free_pick;
    wire [OCC_ENTRIES-1:8]      entry_srs_open;
    wire [OCC_ENTRIES-1:8]      entry_discarded;
    wire [OCC_ENTRIES-1:8]      entry_armed;
    wire [OCC_ENTRIES-1:8]      entry_idle;
    wire [OCC_ENTRIES*30-1:240] entry_payload;
    wire [OCC_ENTRIES-1:8]      entry_shared;
    wire [OCC_ENTRIES*4-1:32]   entry_bank_valid;
    wire [OCC_ENTRIES*12-1:96]  entry_bank;

    wire [7:0]  dfe_gather_select;
    wire [1:0]  dfe_gather_lane;
    wire [7:0]  dfe_gather_line;
    wire [31:0] dfe_gather_sample;
    wire [4:0]  dfe_entry;
    wire        dfe_take_valid;
    wire [1:0]  dfe_take_stream;
    wire        dfe_discard;
    wire        dfe_done_valid;
    wire [1:0]  dfe_done_stream;

    wire [7:0]             fft_gather_select;
    wire [1:0]             fft_gather_lane;
    wire [7:0]             fft_gather_line;
    wire                   fft_gather_last;
    wire [31:0]            fft_gather_sample;
    wire                   fft_take_valid;
    wire [4:0]             fft_take_entry;
    wire [1:0]             fft_take_stream;
    wire                   fft_take_shared;
    wire                   fft_alloc_valid;
    wire [29:0]            fft_alloc_payload;
    wire [OCC_ENTRIES-1:0] fft_discard;
    wire                   fft_done_valid;
    wire [4:0]             fft_done_entry;
    wire [1:0]             fft_done_stream;

    wire        ready_valid;
    wire [4:0]  ready_entry;
    wire [1:0]  ready_kind;
    wire [29:0] ready_payload;
    wire        ready_shared;
    wire [11:0] ready_bank;
    wire        dispatch_start;
    wire [7:0]  bank_release;
    wire        entry_release;
    wire [4:0]  entry_release_index;

    wire       read_request;
    wire [7:0] read_bank;
    wire [7:0] read_address;
    wire       read_grant;

    wire [7:0]    gather_full;
    wire [63:0]   gather_address;
    wire [1023:0] gather_data;
    wire [7:0]    bank_chip_enable;
    wire [7:0]    bank_write_enable;
    wire [63:0]   bank_address;
    wire [1023:0] bank_write_data;
    wire [1023:0] bank_read_data;

    prax_prach_capture #(
        .OCC_ENTRIES (OCC_ENTRIES)
    ) u_prach_capture (
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .fir_valid         (fir_valid),
        .fir_stream        (fir_stream),
        .fir_sample        (fir_sample),
        .fir_index         (fir_index),
        .window_load       (prach_load),
        .window_start      (prach_start),
        .window_load_entry (prach_entry),
        .entry_armed       ({entry_armed, 8'd0}),
        .clear_pending     (clear_pending),
        .bank_free         (bank_free),
        .bank_request      (prach_bank_request),
        .gather_select     (dfe_gather_select),
        .gather_lane       (dfe_gather_lane),
        .gather_line       (dfe_gather_line),
        .gather_sample     (dfe_gather_sample),
        .window_entry      (dfe_entry),
        .take_valid        (dfe_take_valid),
        .take_stream       (dfe_take_stream),
        .discard           (dfe_discard),
        .done_valid        (dfe_done_valid),
        .done_stream       (dfe_done_stream),
        .drop_dfe_add      (drop_dfe_add),
        .discard_dfe       (discard_dfe)
    );

    prax_srs_select #(
        .OCC_ENTRIES (OCC_ENTRIES)
    ) u_srs_select (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .scan_en            (scan_en),
        .fft_valid          (fft_valid),
        .fft_stream         (fft_stream),
        .fft_i              (fft_i),
        .fft_q              (fft_q),
        .fft_symbol_start   (fft_symbol_start),
        .fft_symbol         (fft_symbol),
        .fft_slot           (fft_slot),
        .data_enable        (data_enable),
        .data_prb_start     (data_prb_start),
        .data_prb_count     (data_prb_count),
        .entry_srs_open     (entry_srs_open),
        .entry_armed        (entry_armed),
        .clear_pending      (clear_pending),
        .entry_cancel       (entry_cancel),
        .entry_discarded    (entry_discarded),
        .entry_idle         (entry_idle),
        .entry_free_pick    (entry_free_pick),
        .entry_payload      (entry_payload),
        .entry_shared       (entry_shared),
        .entry_bank_valid   (entry_bank_valid),
        .entry_bank         (entry_bank),
        .bank_free          (bank_free),
        .prach_bank_request (prach_bank_request),
        .gather_select      (fft_gather_select),
        .gather_lane        (fft_gather_lane),
        .gather_line        (fft_gather_line),
        .gather_last        (fft_gather_last),
        .gather_sample      (fft_gather_sample),
        .take_valid         (fft_take_valid),
        .take_entry         (fft_take_entry),
        .take_stream        (fft_take_stream),
        .take_shared        (fft_take_shared),
        .alloc_valid        (fft_alloc_valid),
        .alloc_payload      (fft_alloc_payload),
        .discard_entries    (fft_discard),
        .done_valid         (fft_done_valid),
        .done_entry         (fft_done_entry),
        .done_stream        (fft_done_stream),
        .drop_fft_add       (drop_fft_add),
        .discard_fft        (discard_fft)
    );

    // ------------------------------------------------------------------
    // Write gathers
    // ------------------------------------------------------------------

    prax_bank_gather u_gather_0 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[0]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[0]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[0]),
        .line_address (gather_address[7:0]),
        .line_data    (gather_data[127:0])
    );

    prax_bank_gather u_gather_1 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[1]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[1]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[1]),
        .line_address (gather_address[15:8]),
        .line_data    (gather_data[255:128])
    );

    prax_bank_gather u_gather_2 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[2]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[2]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[2]),
        .line_address (gather_address[23:16]),
        .line_data    (gather_data[383:256])
    );

    prax_bank_gather u_gather_3 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[3]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[3]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[3]),
        .line_address (gather_address[31:24]),
        .line_data    (gather_data[511:384])
    );

    prax_bank_gather u_gather_4 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[4]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[4]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[4]),
        .line_address (gather_address[39:32]),
        .line_data    (gather_data[639:512])
    );

    prax_bank_gather u_gather_5 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[5]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[5]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[5]),
        .line_address (gather_address[47:40]),
        .line_data    (gather_data[767:640])
    );

    prax_bank_gather u_gather_6 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[6]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[6]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[6]),
        .line_address (gather_address[55:48]),
        .line_data    (gather_data[895:768])
    );

    prax_bank_gather u_gather_7 (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .dfe_select   (dfe_gather_select[7]),
        .dfe_lane     (dfe_gather_lane),
        .dfe_line     (dfe_gather_line),
        .dfe_sample   (dfe_gather_sample),
        .fft_select   (fft_gather_select[7]),
        .fft_lane     (fft_gather_lane),
        .fft_line     (fft_gather_line),
        .fft_last     (fft_gather_last),
        .fft_sample   (fft_gather_sample),
        .line_full    (gather_full[7]),
        .line_address (gather_address[63:56]),
        .line_data    (gather_data[1023:896])
    );

    // ------------------------------------------------------------------
    // Bank arbiter and banks
    // ------------------------------------------------------------------

    prax_bank_arbiter u_arbiter (
        .gather_full       (gather_full),
        .gather_address    (gather_address),
        .gather_data       (gather_data),
        .read_request      (read_request),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .read_grant        (read_grant),
        .bank_chip_enable  (bank_chip_enable),
        .bank_write_enable (bank_write_enable),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data)
    );

    prax_sram_256x128 u_bank_0 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[0]),
        .write_enable (bank_write_enable[0]),
        .address      (bank_address[7:0]),
        .write_data   (bank_write_data[127:0]),
        .read_data    (bank_read_data[127:0])
    );

    prax_sram_256x128 u_bank_1 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[1]),
        .write_enable (bank_write_enable[1]),
        .address      (bank_address[15:8]),
        .write_data   (bank_write_data[255:128]),
        .read_data    (bank_read_data[255:128])
    );

    prax_sram_256x128 u_bank_2 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[2]),
        .write_enable (bank_write_enable[2]),
        .address      (bank_address[23:16]),
        .write_data   (bank_write_data[383:256]),
        .read_data    (bank_read_data[383:256])
    );

    prax_sram_256x128 u_bank_3 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[3]),
        .write_enable (bank_write_enable[3]),
        .address      (bank_address[31:24]),
        .write_data   (bank_write_data[511:384]),
        .read_data    (bank_read_data[511:384])
    );

    prax_sram_256x128 u_bank_4 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[4]),
        .write_enable (bank_write_enable[4]),
        .address      (bank_address[39:32]),
        .write_data   (bank_write_data[639:512]),
        .read_data    (bank_read_data[639:512])
    );

    prax_sram_256x128 u_bank_5 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[5]),
        .write_enable (bank_write_enable[5]),
        .address      (bank_address[47:40]),
        .write_data   (bank_write_data[767:640]),
        .read_data    (bank_read_data[767:640])
    );

    prax_sram_256x128 u_bank_6 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[6]),
        .write_enable (bank_write_enable[6]),
        .address      (bank_address[55:48]),
        .write_data   (bank_write_data[895:768]),
        .read_data    (bank_read_data[895:768])
    );

    prax_sram_256x128 u_bank_7 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .chip_enable  (bank_chip_enable[7]),
        .write_enable (bank_write_enable[7]),
        .address      (bank_address[63:56]),
        .write_data   (bank_write_data[1023:896]),
        .read_data    (bank_read_data[1023:896])
    );

    // ------------------------------------------------------------------
    // Occasion table and dispatch
    // ------------------------------------------------------------------

    prax_occasion_table #(
        .OCC_ENTRIES (OCC_ENTRIES)
    ) u_occasion_table (
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .arm_request         (arm_request),
        .arm_kind            (arm_kind),
        .arm_data            (arm_data),
        .arm_clear           (arm_clear),
        .arm_done            (arm_done),
        .arm_accepted        (arm_accepted),
        .prach_load          (prach_load),
        .prach_start         (prach_start),
        .prach_entry         (prach_entry),
        .dfe_entry           (dfe_entry),
        .dfe_take_valid      (dfe_take_valid),
        .dfe_take_bank       (dfe_gather_select),
        .dfe_take_stream     (dfe_take_stream),
        .dfe_discard         (dfe_discard),
        .dfe_done_valid      (dfe_done_valid),
        .dfe_done_stream     (dfe_done_stream),
        .fft_take_valid      (fft_take_valid),
        .fft_take_bank       (fft_gather_select),
        .fft_take_entry      (fft_take_entry),
        .fft_take_stream     (fft_take_stream),
        .fft_take_shared     (fft_take_shared),
        .fft_alloc_valid     (fft_alloc_valid),
        .fft_alloc_payload   (fft_alloc_payload),
        .fft_discard         (fft_discard),
        .fft_done_valid      (fft_done_valid),
        .fft_done_entry      (fft_done_entry),
        .fft_done_stream     (fft_done_stream),
        .bank_free           (bank_free),
        .entry_srs_open      (entry_srs_open),
        .entry_armed         (entry_armed),
        .clear_pending       (clear_pending),
        .entry_cancel        (entry_cancel),
        .entry_discarded     (entry_discarded),
        .entry_idle          (entry_idle),
        .entry_free_pick     (entry_free_pick),
        .entry_payload       (entry_payload),
        .entry_shared        (entry_shared),
        .entry_bank_valid    (entry_bank_valid),
        .entry_bank          (entry_bank),
        .ready_valid         (ready_valid),
        .ready_entry         (ready_entry),
        .ready_kind          (ready_kind),
        .ready_payload       (ready_payload),
        .ready_shared        (ready_shared),
        .ready_bank          (ready_bank),
        .dispatch_start      (dispatch_start),
        .bank_release        (bank_release),
        .entry_release       (entry_release),
        .entry_release_index (entry_release_index),
        .live_armed          (live_armed),
        .live_total          (live_total),
        .free_banks          (free_banks)
    );

    prax_dispatch u_dispatch (
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .ready_valid         (ready_valid),
        .ready_entry         (ready_entry),
        .ready_kind          (ready_kind),
        .ready_payload       (ready_payload),
        .ready_shared        (ready_shared),
        .ready_bank          (ready_bank),
        .dispatch_start      (dispatch_start),
        .bank_release        (bank_release),
        .entry_release       (entry_release),
        .entry_release_index (entry_release_index),
        .read_request        (read_request),
        .read_bank           (read_bank),
        .read_address        (read_address),
        .read_grant          (read_grant),
        .bank_read_data      (bank_read_data),
        .disp_tdata          (disp_tdata),
        .disp_tvalid         (disp_tvalid),
        .disp_tlast          (disp_tlast),
        .disp_tuser          (disp_tuser),
        .disp_tready         (disp_tready),
        .occasion_sent       (occasion_sent),
        .section_sent        (section_sent)
    );

endmodule
