// ----------------------------------------------------------------------
// prax_tb_dispatch.svh    dispatch monitor, expected sections and figures
// ----------------------------------------------------------------------

  // ----------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------

  localparam logic [127:0] HEADER_RESERVED = 128'h0000c000fe00fe000000f800fffe0080;
  localparam logic [127:0] OCCASION_FIELDS = 128'hffff3fff01ff01ff000007ff0001ff73;
  localparam logic [127:0] SEQUENCE_ZERO   = 128'hffffffffffffffff0000ffffffffffff;

  localparam int KIND_PRACH = 0;
  localparam int KIND_SRS   = 1;
  localparam int KIND_DATA  = 2;

  function automatic logic [127:0] make_header(input int kind, input int stream, input int comb, input int offset,
                                               input int symbol, input int slot, input int samples,
                                               input int first_prb, input int prb_count,
                                               input int start, input int tag);
    logic [127:0] header;

    header           = '0;
    header[1:0]      = 2'(kind);
    header[3:2]      = 2'(stream);
    header[4]        = comb == 4;
    header[6:5]      = 2'(offset);
    header[11:8]     = 4'(symbol);
    header[16:12]    = 5'(slot);
    header[42:32]    = 11'(samples);
    header[72:64]    = 9'(first_prb);
    header[88:80]    = 9'(prb_count);
    header[109:96]   = 14'(start);
    header[127:112]  = 16'(tag);
    return header;
  endfunction

  function automatic string describe(input logic [127:0] header);
    case (int'(header[1:0]))
      KIND_PRACH:
        return $sformatf("PRACH stream %0d start %0d tag 0x%04x n %0d", header[3:2], header[109:96],
                         header[127:112], header[42:32]);
      KIND_SRS:
        return $sformatf("SRS stream %0d slot %0d symbol %0d comb %0d offset %0d PRB %0d+%0d n %0d",
                         header[3:2], header[16:12], header[11:8], header[4] ? 4 : 2, header[6:5],
                         header[72:64], header[88:80], header[42:32]);
      KIND_DATA:
        return $sformatf("data stream %0d slot %0d symbol %0d PRB %0d+%0d n %0d", header[3:2], header[16:12],
                         header[11:8], header[72:64], header[88:80], header[42:32]);
      default:
        return $sformatf("kind 3 header 0x%032x", header);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // CRC-32
  // ----------------------------------------------------------------------

  logic [31:0] crc_table [256];

  function automatic void crc_table_fill();
    logic [31:0] value;

    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int k = 0; k < 8; k++)
        value = value[0] ? (32'hEDB88320 ^ (value >> 1)) : (value >> 1);
      crc_table[n] = value;
    end
  endfunction

  // Bytes in order from tdata[7:0], as the reflected IEEE 802.3 CRC takes them
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [127:0] beat);
    for (int b = 0; b < 16; b++)
      crc = crc_table[crc[7:0] ^ beat[8 * b +: 8]] ^ (crc >> 8);
    return crc;
  endfunction

  // ----------------------------------------------------------------------
  // Expected files
  // ----------------------------------------------------------------------

  localparam int SECTION_LINES  = 4096;
  localparam int REGISTER_LINES = 1024;

  logic [127:0] sections_file  [SECTION_LINES];
  logic [127:0] registers_file [REGISTER_LINES];
  bit           expected_matched [SECTION_LINES / 2];
  int           expected_sections  = 0;
  int           expected_registers = 0;
  int           first_unmatched    = 0;
  bit           order_checked      = 1'b0;
  string        registers_path     = "";

  function automatic bit file_exists(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Line 0 holds the section count and each section takes two lines. Unread
  // lines keep the all-ones marker, which no header or summary can hold.
  function automatic void load_sections();
    string path;
    int    count;

    path = {"tests/cases/", test_name, "/sections.hex"};
    for (int k = 0; k < SECTION_LINES; k++)
      sections_file[k] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $readmemh(path, sections_file);

    if (sections_file[0] > 128'((SECTION_LINES - 2) / 2)) begin
      fail($sformatf("%s line 0 holds no section count", path));
      return;
    end
    count = int'(sections_file[0]);
    for (int k = 1; k <= 2 * count; k++)
      if (sections_file[k] === '1) begin
        fail($sformatf("%s ends at line %0d, before its %0d sections", path, k, count));
        return;
      end
    if (sections_file[2 * count + 1] !== '1) begin
      fail($sformatf("%s holds more values than its %0d sections", path, count));
      return;
    end
    for (int k = 0; k < count; k++) begin
      expected_matched[k] = 1'b0;
      if ((sections_file[2 * k + 1] & ~SEQUENCE_ZERO) != 0)
        fail($sformatf("%s section %0d has a nonzero sequence number", path, k));
    end
    expected_sections = count;
    note($sformatf("%0d sections expected from %s", count, path));
  endfunction

  function automatic void load_registers();
    int count;

    registers_path = {"tests/cases/", test_name, "/registers.hex"};
    for (int k = 0; k < REGISTER_LINES; k++)
      registers_file[k] = '1;
    if (!file_exists(registers_path)) begin
      fail($sformatf("cannot open %s", registers_path));
      return;
    end
    $readmemh(registers_path, registers_file);

    if (registers_file[0] > 128'(REGISTER_LINES - 2)) begin
      fail($sformatf("%s line 0 holds no entry count", registers_path));
      return;
    end
    count = int'(registers_file[0]);
    for (int k = 1; k <= count; k++)
      if (registers_file[k] === '1) begin
        fail($sformatf("%s ends at line %0d, before its %0d entries", registers_path, k, count));
        return;
      end
    if (registers_file[count + 1] !== '1) begin
      fail($sformatf("%s holds more values than its %0d entries", registers_path, count));
      return;
    end
    expected_registers = count;
  endfunction

  // Reads every register listed for the check point and compares the masked bits
  task automatic check_point(input int point);
    string       saved_phase;
    int          listed;
    logic [31:0] data;

    saved_phase = phase;
    phase       = $sformatf("check point %0d", point);
    listed      = 0;

    // Lets line writes and counter updates of the last samples settle
    wait_cycles(32);
    for (int k = 1; k <= expected_registers; k++)
      if (registers_file[k][127:96] == 32'(point)) begin
        listed++;
        read_okay(registers_file[k][75:64], data);
        if ((data & registers_file[k][63:32]) !== (registers_file[k][31:0] & registers_file[k][63:32]))
          fail($sformatf("check point %0d register 0x%03x read 0x%08x, expected 0x%08x under mask 0x%08x",
                         point, registers_file[k][75:64], data, registers_file[k][31:0], registers_file[k][63:32]));
      end
    if (listed == 0)
      fail($sformatf("check point %0d lists no register in %s", point, registers_path));
    else
      note($sformatf("check point %0d read %0d registers", point, listed));
    phase = saved_phase;
  endtask

  // ----------------------------------------------------------------------
  // Section matching
  // ----------------------------------------------------------------------

  function automatic void match_section(input logic [127:0] header, input logic [31:0] crc, input int beats);
    logic [127:0] key;
    int           same_header;
    int           found;

    key         = header & SEQUENCE_ZERO;
    same_header = -1;
    found       = -1;
    for (int k = 0; k < expected_sections && found < 0; k++)
      if (!expected_matched[k] && sections_file[2 * k + 1] == key) begin
        if (same_header < 0)
          same_header = k;
        if (sections_file[2 * k + 2][31:0] == crc && int'(sections_file[2 * k + 2][47:32]) == beats)
          found = k;
      end

    if (found >= 0) begin
      if (order_checked && found != first_unmatched)
        fail($sformatf("section out of order: %s is expected section %0d, next expected is %s",
                       describe(header), found, describe(sections_file[2 * first_unmatched + 1])));
      expected_matched[found] = 1'b1;
    end else if (same_header >= 0) begin
      fail($sformatf("section data mismatch: %s CRC 0x%08x with %0d beats, expected CRC 0x%08x with %0d beats",
                     describe(header), crc, beats, sections_file[2 * same_header + 2][31:0],
                     sections_file[2 * same_header + 2][47:32]));
      expected_matched[same_header] = 1'b1;
    end else begin
      fail($sformatf("extra section: %s CRC 0x%08x with %0d beats", describe(header), crc, beats));
    end

    while (first_unmatched < expected_sections && expected_matched[first_unmatched])
      first_unmatched++;
  endfunction

  // Expected sections of an occasion whose other allowed outcome sends
  // nothing, taken as matched when that outcome is seen
  int sections_waived = 0;

  function automatic void waive_sections(input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      if (k >= expected_sections || expected_matched[k]) begin
        fail($sformatf("expected section %0d cannot be waived", k));
        continue;
      end
      expected_matched[k] = 1'b1;
      sections_waived++;
    end
    while (first_unmatched < expected_sections && expected_matched[first_unmatched])
      first_unmatched++;
  endfunction

  function automatic bit sections_matched(input int first, input int count);
    for (int k = first; k < first + count; k++)
      if (k >= expected_sections || !expected_matched[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_missing();
    for (int k = 0; k < expected_sections; k++)
      if (!expected_matched[k])
        fail($sformatf("missing section %0d: %s", k, describe(sections_file[2 * k + 1])));
  endfunction

  // ----------------------------------------------------------------------
  // Header checks
  // ----------------------------------------------------------------------

  int           next_sequence = 0;
  bit           chain_open    = 1'b0;
  logic [127:0] chain_key     = '0;
  int           chain_stream  = 0;

  function automatic void check_header(input logic [127:0] header);
    int kind;
    int stream;
    int comb;
    int offset;
    int samples;
    int first_prb;
    int prb_count;

    kind      = int'(header[1:0]);
    stream    = int'(header[3:2]);
    comb      = header[4] ? 4 : 2;
    offset    = int'(header[6:5]);
    samples   = int'(header[42:32]);
    first_prb = int'(header[72:64]);
    prb_count = int'(header[88:80]);

    if ((header & HEADER_RESERVED) != 0)
      fail($sformatf("header has reserved bits set: 0x%032x", header));
    if (int'(header[63:48]) != next_sequence)
      fail($sformatf("header sequence number %0d, expected %0d: %s", header[63:48], next_sequence, describe(header)));
    next_sequence = (int'(header[63:48]) + 1) % 65536;
    if (samples < 1 || samples > 1024)
      fail($sformatf("header sample count %0d outside 1 to 1024: %s", samples, describe(header)));

    case (kind)
      KIND_PRACH: begin
        if (samples != 1024 || header[16:4] != 0 || header[88:64] != 0 || header[109:96] > 14'd12799)
          fail($sformatf("PRACH header fields inconsistent: 0x%032x", header));
      end
      KIND_SRS: begin
        if (header[127:96] != 0 || header[16:12] > 5'd19 || header[11:8] > 4'd13 || offset >= comb
            || prb_count == 0 || first_prb + prb_count > 273 || samples != 12 * prb_count / comb)
          fail($sformatf("SRS header fields inconsistent: 0x%032x", header));
      end
      KIND_DATA: begin
        if (header[127:96] != 0 || header[6:4] != 0 || header[16:12] > 5'd19 || header[11:8] > 4'd13
            || prb_count == 0 || prb_count > 85 || first_prb + prb_count > 273 || samples != 12 * prb_count)
          fail($sformatf("data header fields inconsistent: 0x%032x", header));
      end
      default:
        fail($sformatf("header kind 3: 0x%032x", header));
    endcase

    // One section per stream, back to back in stream order
    if (chain_open) begin
      if (kind == KIND_DATA || (header & OCCASION_FIELDS) != chain_key || stream != chain_stream + 1)
        fail($sformatf("%s breaks into the occasion whose stream %0d section went before", describe(header), chain_stream));
    end else if (kind != KIND_DATA && stream != 0) begin
      fail($sformatf("%s is not preceded by the occasion's stream %0d section", describe(header), stream - 1));
    end
    chain_open   = kind != KIND_DATA && stream != 3;
    chain_key    = header & OCCASION_FIELDS;
    chain_stream = stream;
  endfunction

  // ----------------------------------------------------------------------
  // Dispatch monitor
  // ----------------------------------------------------------------------

  bit           section_open      = 1'b0;
  logic [127:0] section_header    = '0;
  logic [31:0]  section_crc       = '0;
  int           section_beats     = 0;
  int           sections_received = 0;
  int           sections_cut      = 0;
  bit           beat_held         = 1'b0;
  logic [129:0] beat_held_value   = '0;

  localparam int OCCASION_ENDS = 64;
  longint       occasion_end_edge [OCCASION_ENDS];
  int           occasion_ends     = 0;

  function automatic void close_section();
    int samples;

    samples      = int'(section_header[42:32]);
    section_open = 1'b0;
    sections_received++;
    if (section_beats != (samples + 3) / 4)
      fail($sformatf("%s sent %0d data beats, expected %0d", describe(section_header), section_beats, (samples + 3) / 4));
    match_section(section_header, ~section_crc, section_beats);

    if (int'(section_header[1:0]) == KIND_DATA || section_header[3:2] == 2'd3) begin
      occasion_end_edge[occasion_ends % OCCASION_ENDS] = core_edge;
      occasion_ends++;
    end
  endfunction

  function automatic void take_beat();
    track_window_beat();

    if (disp_tuser) begin
      if (section_open) begin
        fail($sformatf("header beat before the disp_tlast of %s, with no core reset", describe(section_header)));
        sections_cut++;
      end
      check_header(disp_tdata);
      section_open   = 1'b1;
      section_header = disp_tdata;
      section_crc    = 32'hFFFFFFFF;
      section_beats  = 0;
      if (disp_tlast) begin
        fail($sformatf("header beat with disp_tlast: %s", describe(disp_tdata)));
        close_section();
      end
    end else if (!section_open) begin
      fail($sformatf("data beat outside a section: 0x%032x", disp_tdata));
    end else begin
      section_crc = crc_beat(section_crc, disp_tdata);
      section_beats++;
      if (disp_tlast)
        close_section();
    end
  endfunction

  function automatic void monitor_dispatch();
    if (!core_running) begin
      if (checks_armed && disp_tvalid)
        fail("disp_tvalid high while the core is in reset");
      if (section_open) begin
        note($sformatf("%s cut by the core reset after %0d data beats", describe(section_header), section_beats));
        sections_cut++;
      end
      section_open  = 1'b0;
      beat_held     = 1'b0;
      next_sequence = 0;
      chain_open    = 1'b0;
      return;
    end

    // AXI4-Stream stability
    if (beat_held) begin
      if (!disp_tvalid) begin
        if (!core_pin_reset)
          fail("disp_tvalid fell before the beat was accepted");
      end else if ({disp_tuser, disp_tlast, disp_tdata} !== beat_held_value)
        fail($sformatf("beat changed while disp_tready was low: 0x%033x to 0x%033x",
                       beat_held_value, {disp_tuser, disp_tlast, disp_tdata}));
    end
    track_first_beat();
    beat_held       = disp_tvalid && !disp_tready;
    beat_held_value = {disp_tuser, disp_tlast, disp_tdata};

    if (disp_tvalid && disp_tready)
      take_beat();
  endfunction

  // ----------------------------------------------------------------------
  // Input trackers
  // ----------------------------------------------------------------------

  // What the block takes at each edge, followed far enough to find the
  // edges that start the figures.
  bit          dfe_aligned        [4];
  bit          dfe_frame_pending  [4];
  int          dfe_group          [4];
  int          dfe_index          [4];

  bit          window_armed        = 1'b0;
  int          window_start        = 0;
  int          window_tag          = 0;
  bit  [3:0]   window_open         = '0;
  bit  [3:0]   window_filled       = '0;
  int          window_outputs      [4];
  longint      window_last_sample  [4];
  longint      window_last_edge    = -1;
  longint      window_foreign_beat = -1;
  int          window_drain        = -1;

  function automatic void dfe_tracker_clear();
    for (int s = 0; s < 4; s++) begin
      dfe_aligned[s]       = 1'b0;
      dfe_frame_pending[s] = 1'b0;
      dfe_group[s]         = 0;
      dfe_index[s]         = 0;
      window_outputs[s]    = 0;
    end
    window_armed  = 1'b0;
    window_open   = '0;
    window_filled = '0;
  endfunction

  function automatic void track_dfe();
    int stream;

    if (!dfe_valid)
      return;
    stream = int'(dfe_stream);

    // frame-first sample
    if (stream == 0 && dfe_frame_start) begin
      dfe_frame_pending[1] = 1'b1;
      dfe_frame_pending[2] = 1'b1;
      dfe_frame_pending[3] = 1'b1;
    end
    if ((stream == 0 && dfe_frame_start) || (stream != 0 && dfe_frame_pending[stream])) begin
      dfe_frame_pending[stream] = 1'b0;
      dfe_aligned[stream]       = 1'b1;
      dfe_group[stream]         = 0;
      dfe_index[stream]         = 0;
    end
    if (!dfe_aligned[stream])
      return;

    // FIR output at group count 95
    if (dfe_group[stream] != 95) begin
      dfe_group[stream]++;
      return;
    end
    dfe_group[stream] = 0;
    if (window_armed && !window_open[stream] && dfe_index[stream] == window_start) begin
      window_open[stream]    = 1'b1;
      window_outputs[stream] = 0;
    end
    if (window_open[stream] && !window_filled[stream]) begin
      window_outputs[stream]++;
      if (window_outputs[stream] == 1024) begin
        window_filled[stream]      = 1'b1;
        window_last_sample[stream] = core_edge;
        if (window_filled == 4'hF) begin
          window_last_edge = window_last_sample[0];
          for (int s = 1; s < 4; s++)
            if (window_last_sample[s] > window_last_edge)
              window_last_edge = window_last_sample[s];
        end
      end
    end
    dfe_index[stream] = (dfe_index[stream] + 1) % 16384;
  endfunction

  // The window's final beat ends the drain figure if no other section's beat
  // was accepted after the window's last DFE sample
  function automatic void track_window_beat();
    bit own;

    own = section_open && !disp_tuser && int'(section_header[1:0]) == KIND_PRACH
          && int'(section_header[109:96]) == window_start && int'(section_header[127:112]) == window_tag;
    own = own || (disp_tuser && int'(disp_tdata[1:0]) == KIND_PRACH
                  && int'(disp_tdata[109:96]) == window_start && int'(disp_tdata[127:112]) == window_tag);
    if (!own) begin
      window_foreign_beat = core_edge;
      return;
    end
    if (disp_tlast && section_header[3:2] == 2'd3 && window_filled == 4'hF && window_last_edge >= 0) begin
      if (window_foreign_beat < window_last_edge) begin
        window_drain = int'(core_edge - window_last_edge);
        note($sformatf("PRACH window start %0d tag 0x%04x drained %0d cycles after its last DFE sample",
                       window_start, window_tag, window_drain));
      end else begin
        note("PRACH window drain not measured, another section was sent after its last DFE sample");
      end
      window_filled = '0;
    end
  endfunction

  // Occasions armed and configured by the bench, for the FFT tracker
  localparam int SRS_TRACKED = 64;

  int          srs_tracked        = 0;
  int          srs_slot           [SRS_TRACKED];
  int          srs_symbol         [SRS_TRACKED];
  int          srs_comb           [SRS_TRACKED];
  int          srs_offset         [SRS_TRACKED];
  int          srs_first_prb      [SRS_TRACKED];
  int          srs_prb_count      [SRS_TRACKED];
  bit  [3:0]   srs_begun          [SRS_TRACKED];
  bit  [3:0]   srs_done           [SRS_TRACKED];
  longint      srs_last_kept      [SRS_TRACKED];
  bit          data_enabled       = 1'b0;
  int          data_first_prb     = 0;
  int          data_prb_count     = 273;

  bit          fft_symbol_seen    = 1'b0;
  int          fft_track_stream   = 0;
  int          fft_track_index    = 0;
  int          fft_track_kind     = -1;
  int          fft_track_srs      = 0;
  int          fft_data_sections  = 0;
  int          fft_data_next      = 0;
  int          fft_data_first     [4];
  int          fft_data_prbs      [4];
  int          fft_track_slot     = 0;
  int          fft_track_symbol   = 0;

  // Bench state that follows the accepted register writes
  function automatic void note_register_write(input logic [11:0] address, input logic [31:0] data,
                                              input logic [1:0] response);
    if (response != OKAY)
      return;
    case (address)
      ADDR_CTRL:
        data_enabled = data[0];
      ADDR_DATA_RANGE: begin
        data_first_prb = int'(data[8:0]);
        data_prb_count = int'(data[24:16]);
      end
      ADDR_PRACH_ARM: begin
        window_armed  = 1'b1;
        window_start  = int'(data[13:0]);
        window_tag    = int'(data[31:16]);
        window_open   = '0;
        window_filled = '0;
      end
      ADDR_SRS_ARM:
        if (srs_tracked < SRS_TRACKED) begin
          srs_slot[srs_tracked]      = int'(data[4:0]);
          srs_symbol[srs_tracked]    = int'(data[8:5]);
          srs_comb[srs_tracked]      = data[9] ? 4 : 2;
          srs_offset[srs_tracked]    = int'(data[11:10]);
          srs_first_prb[srs_tracked] = int'(data[20:12]);
          srs_prb_count[srs_tracked] = int'(data[29:21]);
          srs_begun[srs_tracked]     = '0;
          srs_done[srs_tracked]      = '0;
          srs_last_kept[srs_tracked] = 0;
          srs_tracked++;
        end
      ADDR_ARM_CLEAR:
        if (data[0]) begin
          if (window_open == 0)
            window_armed = 1'b0;
          for (int k = 0; k < srs_tracked; k++)
            if (srs_begun[k] == 0)
              srs_begun[k] = 4'hF;
        end
      default: ;
    endcase
  endfunction

  function automatic void fft_tracker_clear();
    fft_symbol_seen = 1'b0;
    fft_track_kind  = -1;
    srs_tracked     = 0;
    data_enabled    = 1'b0;
    data_first_prb  = 0;
    data_prb_count  = 273;
  endfunction

  function automatic void fft_classify(input int stream, input int slot, input int symbol);
    int sections;
    int first;

    fft_track_kind = -1;
    for (int k = 0; k < srs_tracked && fft_track_kind < 0; k++)
      if (srs_slot[k] == slot && srs_symbol[k] == symbol && !srs_begun[k][stream]) begin
        srs_begun[k][stream] = 1'b1;
        fft_track_kind       = KIND_SRS;
        fft_track_srs        = k;
      end
    if (fft_track_kind >= 0 || !data_enabled)
      return;

    // data range cut into the fewest sections of at most 85 PRBs
    fft_track_kind    = KIND_DATA;
    sections          = (data_prb_count + 84) / 85;
    first             = data_first_prb;
    fft_data_sections = sections;
    fft_data_next     = 0;
    for (int k = 0; k < sections; k++) begin
      fft_data_first[k] = first;
      fft_data_prbs[k]  = data_prb_count / sections + (k < data_prb_count % sections ? 1 : 0);
      first            += fft_data_prbs[k];
    end
  endfunction

  function automatic void track_fft();
    int stream;
    int last;
    int k;

    if (!fft_valid)
      return;
    stream = int'(fft_stream);
    if (fft_symbol_start) begin
      fft_symbol_seen  = 1'b1;
      fft_track_stream = stream;
      fft_track_index  = 0;
      fft_track_slot   = int'(fft_slot);
      fft_track_symbol = int'(fft_symbol);
      fft_classify(stream, fft_track_slot, fft_track_symbol);
    end else if (!fft_symbol_seen || stream != fft_track_stream) begin
      return;
    end else begin
      fft_track_index++;
    end

    // last kept subcarrier of a region or a data section
    if (fft_track_kind == KIND_SRS) begin
      k    = fft_track_srs;
      last = 12 * (srs_first_prb[k] + srs_prb_count[k]) - 1;
      last = last - (last - srs_offset[k]) % srs_comb[k];
      if (fft_track_index == last) begin
        srs_done[k][stream] = 1'b1;
        if (core_edge > srs_last_kept[k])
          srs_last_kept[k] = core_edge;
        if (srs_done[k] == 4'hF)
          first_beat_expect(make_header(KIND_SRS, 0, srs_comb[k], srs_offset[k], srs_symbol[k], srs_slot[k],
                                        12 * srs_prb_count[k] / srs_comb[k], srs_first_prb[k], srs_prb_count[k], 0, 0),
                            srs_last_kept[k] + 3);
      end
    end else if (fft_track_kind == KIND_DATA && fft_data_next < fft_data_sections) begin
      k    = fft_data_next;
      last = 12 * (fft_data_first[k] + fft_data_prbs[k]) - 1;
      if (fft_track_index == last) begin
        first_beat_expect(make_header(KIND_DATA, stream, 2, 0, fft_track_symbol, fft_track_slot,
                                      12 * fft_data_prbs[k], fft_data_first[k], fft_data_prbs[k], 0, 0),
                          core_edge + 3);
        fft_data_next++;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // First beat figure
  // ----------------------------------------------------------------------

  // An FFT occasion counts when no beat is valid and no section is open from
  // the write of its last line until its own header is first valid.
  localparam int FIRST_BEAT_WAITING = 16;

  bit           first_beat_valid  [FIRST_BEAT_WAITING];
  logic [127:0] first_beat_key    [FIRST_BEAT_WAITING];
  longint       first_beat_write  [FIRST_BEAT_WAITING];
  int           first_beat_max    = -1;
  int           first_beat_counted = 0;

  function automatic void first_beat_expect(input logic [127:0] key, input longint write_edge);
    for (int k = 0; k < FIRST_BEAT_WAITING; k++)
      if (!first_beat_valid[k]) begin
        first_beat_valid[k] = 1'b1;
        first_beat_key[k]   = key;
        first_beat_write[k] = write_edge;
        return;
      end
  endfunction

  function automatic void track_first_beat();
    for (int k = 0; k < FIRST_BEAT_WAITING; k++) begin
      if (!first_beat_valid[k] || core_edge < first_beat_write[k])
        continue;
      if (core_edge == first_beat_write[k] && section_open) begin
        first_beat_valid[k] = 1'b0;
        continue;
      end
      if (!disp_tvalid)
        continue;
      if (disp_tuser && !beat_held && !section_open && (disp_tdata & SEQUENCE_ZERO) == first_beat_key[k]) begin
        first_beat_counted++;
        if (int'(core_edge - first_beat_write[k]) > first_beat_max)
          first_beat_max = int'(core_edge - first_beat_write[k]);
      end
      first_beat_valid[k] = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Core reset seen at the ports
  // ----------------------------------------------------------------------

  // A beat held at the dispatch port is dropped only by a core reset, so
  // its loss shows the cycle in which the core entered reset. From that
  // cycle until the core leaves reset no AXI4-Lite transfer may be
  // accepted, and the loss must not come before the shell has taken the
  // core's synchronized reset. The shell's own reset is covered by the
  // ready check of the shell.
  bit     core_reset_shown    = 1'b0;
  longint core_reset_shown_at = 0;

  function automatic void check_core_entry();
    bit transfer;

    if (!checks_armed)
      return;
    if (beat_held && !disp_tvalid && !core_reset_shown) begin
      core_reset_shown    = 1'b1;
      core_reset_shown_at = core_edge;
      if (!core_in_reset && !core_pin_reset)
        fail($sformatf("held beat dropped before cycle %0d, before the shell had taken the core reset", core_edge));
    end

    // In test mode the beat can fall with the pin, before the shell takes
    // it, so only the shell's ready check covers the entry there
    transfer = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready);
    if (core_edge % 2 == 0 && transfer && core_reset_shown && !test_mode)
      fail($sformatf("AXI4-Lite transfer accepted at cycle %0d (aw %0d w %0d ar %0d), after the core had entered reset (held beat dropped before cycle %0d)",
                     core_edge, axil_awvalid && axil_awready, axil_wvalid && axil_wready, axil_arvalid && axil_arready,
                     core_reset_shown_at));

    if (core_reset_pipe[1])
      core_reset_shown = 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // Sampling point
  // ----------------------------------------------------------------------

  // The entry check reads beat_held before the monitor updates it
  always @(posedge core_clk) begin
    check_core_entry();
    if (!core_running) begin
      dfe_tracker_clear();
      fft_tracker_clear();
      for (int k = 0; k < FIRST_BEAT_WAITING; k++)
        first_beat_valid[k] = 1'b0;
    end else begin
      track_dfe();
      track_fft();
    end
    monitor_dispatch();
  end

  // ----------------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------------

  // Returns once count sections have ended, or fails after idle_limit cycles
  // with both inputs idle and nothing valid on the dispatch port
  task automatic wait_sections(input int count, input int idle_limit = 6000);
    int idle;

    idle = 0;
    while (sections_received < count) begin
      @(negedge core_clk);
      if (dfe_busy || fft_busy || disp_tvalid || section_open)
        idle = 0;
      else
        idle++;
      if (idle >= idle_limit) begin
        fail($sformatf("%0d sections received, %0d expected, and the dispatch port idle for %0d cycles",
                       sections_received, count, idle_limit));
        return;
      end
    end
  endtask

  // Waits for the expected sections, then for a quiet port in which an
  // extra section would show
  task automatic wait_all_sections();
    phase = "waiting for the last section";
    wait_sections(expected_sections - sections_waived);
    wait_cycles(1500);
    while (disp_tvalid || section_open)
      @(negedge core_clk);
  endtask

  task automatic report_figures(input bit window, input bit first_beat);
    phase = "end of run";
    if (window) begin
      if (window_drain < 0)
        fail("window_drain_cycles not measured: no window drained with nothing else sent");
      else
        $display("FIGURE window_drain_cycles %0d", window_drain);
    end
    if (first_beat) begin
      if (first_beat_max < 0)
        fail("first_beat_cycles not measured: no FFT occasion completed with nothing else sent");
      else begin
        note($sformatf("first_beat_cycles over %0d FFT occasions", first_beat_counted));
        $display("FIGURE first_beat_cycles %0d", first_beat_max);
      end
    end
  endtask

  // Ends a run: missing sections and the count of cut sections
  task automatic close_run(input int cut_expected = 0);
    phase = "end of run";
    report_missing();
    if (sections_cut != cut_expected)
      fail($sformatf("%0d sections cut short, expected %0d", sections_cut, cut_expected));
    note($sformatf("%0d sections received, %0d expected, %0d cut", sections_received, expected_sections, sections_cut));
  endtask
