// Self-checking top-level testbench for ldpc_slice
`timescale 1ns/1ps

module ldpc_slice_tb;

  // Vector store sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_POSITIONS = MAX_BEATS / 15;
  localparam int MAX_SHIFTS = 8192;
  localparam int MAX_SCENARIOS = 4;
  localparam int MAX_XFERS = 160;
  localparam int MAX_ERRORS = 10;

  // Code and schedule
  localparam int POSITION_BEATS = 15;
  localparam int POSITION_WORDS = 12;
  localparam int LATENCY_SHIFTS = 6;
  localparam int LATENCY_SLACK = 16;
  localparam int SLOT_CYCLES = 45;
  localparam int PASS_OVERHEAD = 9;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_TERM_SPACING = 12'h014;
  localparam logic [11:0] ADDR_CORRECTED_BITS = 12'h020;
  localparam logic [11:0] ADDR_DECODED_POSITIONS = 12'h024;
  localparam logic [11:0] ADDR_TABLES = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] TERM_SPACING_DEFAULT = 32'd50;
  localparam logic [31:0] TERM_SPACING_MASK = 32'h0000_03FF;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] SNAPSHOT = 32'h2;
  localparam int COMMIT_PENDING = 0;
  localparam int SNAPSHOT_PENDING = 1;
  localparam int DEFAULT_SET = 2;
  localparam int WINDOW_EMPTY = 3;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  function automatic logic [31:0] table_default(int kind);
    case (kind)
      0: return 32'h379B_D671;
      1: return 32'h0E51_87FD;
      2: return 32'h0007_B569;
      3: return 32'h0000_E841;
      4: return 32'h0000_D1C3;
      default: return 32'h0000_00E4;
    endcase
  endfunction

  function automatic logic [31:0] table_mask(int kind);
    case (kind)
      0, 1: return 32'h3FFF_FFFF;
      2: return 32'h000F_FFFF;
      3: return 32'h0000_FFFF;
      4: return 32'h0003_FFFF;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [11:0] table_address(int word);
    return ADDR_TABLES + 12'(32 * (word / 6) + 4 * (word % 6));
  endfunction

  // Clocks and resets
  real clk_period_ns = 0.889;
  real hclk_period_ns = 2.0;
  real clk_drive_ns = 0.2;
  real hclk_drive_ns = 0.4;
  real sample_lead_ns = 0.002;
  realtime clk_rise_time = 0.0;
  bit clk_stopped = 1'b0;
  event clk_sample;
  event hclk_sample;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;

  // DUT ports
  logic llr_valid = 1'b0;
  logic llr_frame_start = 1'b0;
  logic [255:0] llr_data = '0;
  wire llr_ready;
  wire payload_valid;
  logic payload_ready = 1'b0;
  wire payload_last;
  wire [63:0] payload_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd0;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready_block = 1'b0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // A single slave sits on the bus, so its own hreadyout closes the loop.
  // hready_block models another slave's wait state.
  assign hready = hreadyout & ~hready_block;

  ldpc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_frame_start(llr_frame_start),
    .llr_data(llr_data),
    .payload_valid(payload_valid),
    .payload_ready(payload_ready),
    .payload_last(payload_last),
    .payload_data(payload_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators
  // Monitors run on the sample events, just before each rising edge, and
  // drivers change inputs a fraction of a period after it, so zero-delay
  // netlists see no race at the edge.
  initial begin : clk_generator
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      wait (!clk_stopped);
      #(low_ns - sample_lead_ns);
      -> clk_sample;
      #(sample_lead_ns);
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : hclk_generator
    #0.7;
    forever begin
      #(hclk_period_ns / 2.0 - sample_lead_ns);
      -> hclk_sample;
      #(sample_lead_ns);
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
    end
  end

  // Verdict
  // $finish takes effect at the end of the time step, so nothing may print
  // after it in the same step.
  bit finished = 1'b0;
  int error_count = 0;
  longint cycle = 0;
  longint watchdog_cycles = 150000;

  function automatic void fail(string message);
    error_count++;
    if (finished)
      return;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL: %s (clk cycle %0d, %0t ps)", message, cycle, $realtime);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      finished = 1'b1;
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("note: %s", message);
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  endfunction

  // A fault that leaves nothing to check, such as missing vectors
  function automatic void fatal(string message);
    fail(message);
    end_run();
  endfunction

  `define WAIT_CLK(condition, limit, message) \
    begin \
      longint wait_start_ = cycle; \
      while (!(condition)) begin \
        @(posedge clk); \
        if (cycle - wait_start_ > (limit)) begin \
          fail(message); \
          break; \
        end \
      end \
    end

  // Vector store
  // Scenarios are appended one after the other, so beat, position and word
  // indices are global and the source can jump from one stream to another.
  logic [259:0] beat_mem [MAX_BEATS];
  logic [63:0] word_mem [MAX_WORDS];
  int beat_total = 0;
  int word_total = 0;
  int frame_total = 0;
  int frame_first_beat [MAX_FRAMES];
  int frame_first_word [MAX_FRAMES];
  int position_first_word [MAX_POSITIONS];
  int position_frame [MAX_POSITIONS];
  int word_beat [MAX_WORDS];
  int word_position [MAX_WORDS];

  int scenario_count = 0;
  int scenario_beat_base [MAX_SCENARIOS];
  int scenario_beats [MAX_SCENARIOS];
  int scenario_word_base [MAX_SCENARIOS];
  int scenario_words [MAX_SCENARIOS];
  int scenario_frame_base [MAX_SCENARIOS];
  int scenario_frames [MAX_SCENARIOS];
  logic [31:0] scenario_meta [MAX_SCENARIOS][8];
  logic [31:0] scenario_tables [MAX_SCENARIOS][2 * 37];
  int scenario_table_sets [MAX_SCENARIOS];
  bit scenario_has_tables [MAX_SCENARIOS];
  logic [63:0] kept_mem [MAX_WORDS];
  bit scenario_has_kept [MAX_SCENARIOS];
  longint scenario_kept_corrected [MAX_SCENARIOS];

  logic [263:0] load_beats [MAX_BEATS];
  logic [67:0] load_words [MAX_WORDS];
  logic [35:0] load_values [2 * MAX_FRAMES + 64];

  function automatic bit file_readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Every load array is filled with a marker in its top nibble first, so the
  // number of lines read can be counted afterwards.
  function automatic int read_values(string path);
    int count;
    for (int i = 0; i < $size(load_values); i++)
      load_values[i] = {4'hF, 32'h0};
    $readmemh(path, load_values);
    count = 0;
    while (count < $size(load_values) && load_values[count][35:32] != 4'hF) begin
      if (load_values[count][35:32] != 4'h0)
        fail($sformatf("%s line %0d is wider than 32 bits", path, count));
      count++;
    end
    return count;
  endfunction

  function automatic logic [63:0] hard_decisions(int beat);
    logic [63:0] decisions;
    for (int i = 0; i < 64; i++)
      decisions[i] = ~beat_mem[beat][4 * i + 3];
    return decisions;
  endfunction

  function automatic int load_scenario(string name);
    string directory;
    int s;
    int count;
    int beats;
    int words;
    int frames;
    int positions;
    int beat_base;
    int word_base;
    int position_base;
    longint corrected;

    directory = {"tests/cases/", name, "/"};
    s = scenario_count;
    if (scenario_count == MAX_SCENARIOS) begin
      fatal("too many scenarios");
      return -1;
    end
    if (!file_readable({directory, "meta.hex"}) || !file_readable({directory, "llr.hex"}) ||
        !file_readable({directory, "payload.hex"}) || !file_readable({directory, "frames.hex"})) begin
      fatal($sformatf("vectors of scenario %s are missing", name));
      return -1;
    end

    // meta
    count = read_values({directory, "meta.hex"});
    if (count != 8) begin
      fatal($sformatf("%smeta.hex has %0d values, 8 expected", directory, count));
      return -1;
    end
    for (int i = 0; i < 8; i++)
      scenario_meta[s][i] = load_values[i][31:0];
    beats = int'(scenario_meta[s][0]);
    words = int'(scenario_meta[s][1]);
    frames = int'(scenario_meta[s][6]);
    positions = int'(scenario_meta[s][7]);
    if (beat_total + beats > MAX_BEATS || word_total + words > MAX_WORDS ||
        frame_total + frames > MAX_FRAMES || frames < 1 || beats != POSITION_BEATS * positions) begin
      fatal($sformatf("%smeta.hex sizes do not fit: %0d beats, %0d words, %0d frames, %0d positions",
                     directory, beats, words, frames, positions));
      return -1;
    end
    beat_base = beat_total;
    word_base = word_total;
    position_base = beat_base / POSITION_BEATS;

    // LLR beats
    for (int i = 0; i < MAX_BEATS; i++)
      load_beats[i] = {4'hF, 260'h0};
    $readmemh({directory, "llr.hex"}, load_beats);
    count = 0;
    while (count < MAX_BEATS && load_beats[count][263:260] != 4'hF) begin
      if (load_beats[count][263:257] != 0)
        fail($sformatf("%sllr.hex line %0d: frame start digit above 1", directory, count));
      count++;
    end
    if (count != beats) begin
      fatal($sformatf("%sllr.hex has %0d beats, meta.hex gives %0d", directory, count, beats));
      return -1;
    end
    for (int i = 0; i < beats; i++)
      beat_mem[beat_base + i] = load_beats[i][259:0];

    // payload words
    for (int i = 0; i < MAX_WORDS; i++)
      load_words[i] = {4'hF, 64'h0};
    $readmemh({directory, "payload.hex"}, load_words);
    count = 0;
    while (count < MAX_WORDS && load_words[count][67:64] != 4'hF)
      count++;
    if (count != words) begin
      fatal($sformatf("%spayload.hex has %0d words, meta.hex gives %0d", directory, count, words));
      return -1;
    end
    for (int i = 0; i < words; i++)
      word_mem[word_base + i] = load_words[i][63:0];

    // frames
    count = read_values({directory, "frames.hex"});
    if (count != 2 * frames) begin
      fatal($sformatf("%sframes.hex has %0d values, %0d expected", directory, count, 2 * frames));
      return -1;
    end
    // A frame is its data positions, then T1 and T2 unless the next frame
    // start cut it short.
    for (int f = 0; f < frames; f++) begin
      int first_beat;
      int first_word;
      int next_beat;
      int next_word;
      int frame_positions;
      int data_positions;
      int g;
      first_beat = int'(load_values[2 * f][31:0]);
      first_word = int'(load_values[2 * f + 1][31:0]);
      next_beat = (f + 1 < frames) ? int'(load_values[2 * f + 2][31:0]) : beats;
      next_word = (f + 1 < frames) ? int'(load_values[2 * f + 3][31:0]) : words;
      frame_positions = (next_beat - first_beat) / POSITION_BEATS;
      data_positions = (next_word - first_word) / POSITION_WORDS;
      if ((f == 0 && (first_beat != 0 || first_word != 0)) ||
          first_beat % POSITION_BEATS != 0 || first_word % POSITION_WORDS != 0 ||
          next_beat <= first_beat || next_word <= first_word ||
          (next_beat - first_beat) % POSITION_BEATS != 0 || (next_word - first_word) % POSITION_WORDS != 0 ||
          frame_positions < data_positions || frame_positions > data_positions + 2) begin
        fatal($sformatf("%sframes.hex: frame %0d (beat %0d, word %0d) is inconsistent", directory, f,
                       first_beat, first_word));
        return -1;
      end
      g = frame_total + f;
      frame_first_beat[g] = beat_base + first_beat;
      frame_first_word[g] = word_base + first_word;
      for (int i = 0; i < frame_positions; i++) begin
        int p;
        p = position_base + first_beat / POSITION_BEATS + i;
        position_frame[p] = g;
        position_first_word[p] = (i < data_positions) ? word_base + first_word + POSITION_WORDS * i : -1;
        if (i < data_positions)
          for (int c = 0; c < POSITION_WORDS; c++) begin
            word_beat[word_base + first_word + POSITION_WORDS * i + c] = frame_first_beat[g] + POSITION_BEATS * i + c;
            word_position[word_base + first_word + POSITION_WORDS * i + c] = p;
          end
      end
    end

    // frame start flags on position first beats
    for (int p = 0; p < positions; p++) begin
      int g;
      bit frame_start;
      g = position_frame[position_base + p];
      frame_start = beat_mem[beat_base + POSITION_BEATS * p][256];
      if (frame_start != (frame_first_beat[g] == beat_base + POSITION_BEATS * p))
        fail($sformatf("%sllr.hex: frame start flag of position %0d disagrees with frames.hex", directory, p));
    end

    // tables: the set before traffic, then the set committed in traffic
    scenario_has_tables[s] = 0;
    scenario_table_sets[s] = 0;
    if (file_readable({directory, "tables.hex"})) begin
      count = read_values({directory, "tables.hex"});
      if (count != 37 && count != 2 * 37) begin
        fatal($sformatf("%stables.hex has %0d values, 37 or 74 expected", directory, count));
        return -1;
      end
      for (int i = 0; i < count; i++)
        scenario_tables[s][i] = load_values[i][31:0];
      scenario_table_sets[s] = count / 37;
      scenario_has_tables[s] = 1;
    end

    // payload if the commit in traffic is cancelled
    scenario_has_kept[s] = 0;
    scenario_kept_corrected[s] = 0;
    if (file_readable({directory, "kept.hex"})) begin
      for (int i = 0; i < MAX_WORDS; i++)
        load_words[i] = {4'hF, 64'h0};
      $readmemh({directory, "kept.hex"}, load_words);
      count = 0;
      while (count < MAX_WORDS && load_words[count][67:64] != 4'hF)
        count++;
      if (count != words) begin
        fatal($sformatf("%skept.hex has %0d words, meta.hex gives %0d", directory, count, words));
        return -1;
      end
      for (int i = 0; i < words; i++) begin
        kept_mem[word_base + i] = load_words[i][63:0];
        scenario_kept_corrected[s] += $countones(load_words[i][63:0] ^ hard_decisions(word_beat[word_base + i]));
      end
      scenario_has_kept[s] = 1;
    end

    // the model's counters against the bench's own reading of the vectors
    corrected = 0;
    for (int w = word_base; w < word_base + words; w++)
      corrected += $countones(word_mem[w] ^ hard_decisions(word_beat[w]));
    if (corrected != longint'(scenario_meta[s][2]) || words / POSITION_WORDS != int'(scenario_meta[s][3]))
      fail($sformatf("%s: vectors give %0d corrected bits and %0d positions, meta.hex %0d and %0d", name,
                     corrected, words / POSITION_WORDS, scenario_meta[s][2], scenario_meta[s][3]));

    scenario_beat_base[s] = beat_base;
    scenario_beats[s] = beats;
    scenario_word_base[s] = word_base;
    scenario_words[s] = words;
    scenario_frame_base[s] = frame_total;
    scenario_frames[s] = frames;
    beat_total += beats;
    word_total += words;
    frame_total += frames;
    scenario_count++;
    note($sformatf("scenario %s: %0d beats, %0d words, %0d frames", name, beats, words, frames));
    return s;
  endfunction

  function automatic int frame_of(int s, int f);
    return scenario_frame_base[s] + f;
  endfunction

  function automatic int frame_position(int s, int f);
    return frame_first_beat[frame_of(s, f)] / POSITION_BEATS;
  endfunction

  function automatic int scenario_end_beat(int s);
    return scenario_beat_base[s] + scenario_beats[s];
  endfunction

  function automatic int scenario_end_word(int s);
    return scenario_word_base[s] + scenario_words[s];
  endfunction

  // index of the first payload word at or after position p of scenario s
  function automatic int words_before(int s, int p);
    int last;
    last = scenario_end_beat(s) / POSITION_BEATS;
    for (int q = p; q < last; q++)
      if (q >= scenario_beat_base[s] / POSITION_BEATS && position_first_word[q] >= 0)
        return position_first_word[q];
    return scenario_end_word(s);
  endfunction

  // Decoder configuration as read over AHB
  int config_ports = 1;
  int pass_limit = 6 * SLOT_CYCLES + PASS_OVERHEAD;

  // LLR source
  int src_index = 0;
  int src_limit = 0;
  int src_end = 0;
  int src_jump = -1;
  bit src_offering = 1'b0;
  bit src_hold_frame_start = 1'b0;
  bit src_scramble = 1'b0;
  bit src_count_frames = 1'b0;
  logic [255:0] src_data = '0;
  logic src_frame_start = 1'b0;
  int src_gap_permille = 0;
  int src_long_gap_permille = 0;
  longint src_idle_until = 0;
  bit src_done = 1'b0;
  longint src_done_cycle = 0;

  // payload sink
  longint sink_block_until = 0;
  int sink_stall_permille = 0;

  // clk domain bookkeeping
  bit reset_seen = 1'b0;
  int edges_since_release = 0;
  int reset_epoch = 0;
  bit writer_aligned = 1'b0;
  int writer_beat = 0;
  bit await_shift = 1'b0;
  longint first_beat_cycle = 0;
  int await_position = 0;
  int ready_low_run = 0;
  int dropped_beats = 0;
  int shift_count = 0;
  longint shift_cycle [MAX_SHIFTS];
  realtime shift_time [MAX_SHIFTS];
  int shift_position [MAX_SHIFTS];
  int shift_epoch [MAX_SHIFTS];
  int entered_position = -1;
  longint last_shift_cycle = 0;
  bit expect_active = 1'b0;
  int expect_index = 0;
  int expect_limit = 0;
  bit payload_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  longint stall_cycles = 0;
  longint stall_at_src_done = 0;
  int handshakes = 0;
  int handshakes_total = 0;
  longint prefix_corrected [MAX_WORDS + 1];
  longint prefix_decoded [MAX_WORDS + 1];
  int latency_queue [$];
  int latency_base [MAX_POSITIONS];
  longint latency_last_beat [MAX_POSITIONS];
  longint latency_worst = 0;
  int latency_checked = 0;
  int latency_shifts_worst = 0;
  longint shift_interval_worst = 0;
  int snapshots = 0;
  int snapshots_in_traffic = 0;
  int snapshots_across_last = 0;
  logic [31:0] snapshot_corrected = '0;
  logic [31:0] snapshot_decoded = '0;
  bit flush_on = 1'b0;
  longint flush_cycle = 0;

  // A commit that hresetn may cancel leaves two payload streams that the interface
  // allows. Both stay possible until a word tells them apart.
  bit outcome_open = 1'b0;
  bit loaded_possible = 1'b1;
  bit kept_possible = 1'b1;

  function automatic void clear_decoder_tracking();
    writer_aligned = 1'b0;
    writer_beat = 0;
    await_shift = 1'b0;
    ready_low_run = 0;
    expect_active = 1'b0;
    payload_held = 1'b0;
    handshakes = 0;
    prefix_corrected[0] = 0;
    prefix_decoded[0] = 0;
    latency_queue.delete();
    edges_since_release = 0;
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reset_epoch++;
    clear_decoder_tracking();
  end

  function automatic void record_shift();
    if (shift_count + 1 >= MAX_SHIFTS) begin
      fail("too many window shifts for the bench's record");
      return;
    end
    shift_count++;
    shift_cycle[shift_count] = cycle;
    shift_time[shift_count] = $realtime;
    if (shift_count > 1 && shift_epoch[shift_count - 1] == reset_epoch &&
        cycle - shift_cycle[shift_count - 1] > shift_interval_worst)
      shift_interval_worst = cycle - shift_cycle[shift_count - 1];
    shift_position[shift_count] = await_position;
    shift_epoch[shift_count] = reset_epoch;
    entered_position = await_position;
    last_shift_cycle = cycle;
    await_shift = 1'b0;
  endfunction

  // A shift is seen at the LLR port: after a position's first beat llr_ready
  // stays low until the shift and is high again in the cycle after it.
  function automatic void observe_shift();
    if (!await_shift)
      return;
    if (cycle == first_beat_cycle + 1) begin
      if (llr_ready) begin
        fail($sformatf("llr_ready high in the cycle after the first beat of position %0d", await_position));
        record_shift();
      end
      return;
    end
    if (llr_ready)
      record_shift();
  endfunction

  function automatic void realign(int beat);
    int g;
    g = position_frame[beat / POSITION_BEATS];
    if (frame_first_beat[g] != beat)
      fail($sformatf("bench: frame start on beat %0d, which does not begin a frame", beat));
    expect_active = 1'b1;
    expect_index = frame_first_word[g];
  endfunction

  function automatic void last_beat_taken(int p);
    int w;
    w = position_first_word[p];
    if (w < 0 || !expect_active || w < expect_index || w + POSITION_WORDS > expect_limit)
      return;
    latency_queue.push_back(p);
    latency_base[p] = shift_count;
    latency_last_beat[p] = cycle;
  endfunction

  function automatic void take_beat();
    int beat;
    beat = src_index;
    if (!src_offering)
      fail("bench: LLR handshake with no beat offered");
    if (!writer_aligned) begin
      if (llr_frame_start) begin
        writer_aligned = 1'b1;
        writer_beat = 0;
        realign(beat);
      end else
        dropped_beats++;
    end
    if (writer_aligned) begin
      if (beat % POSITION_BEATS != writer_beat)
        fail($sformatf("bench: beat %0d taken as beat %0d of a position", beat, writer_beat));
      if (writer_beat == 0) begin
        await_shift = 1'b1;
        first_beat_cycle = cycle;
        await_position = beat / POSITION_BEATS;
      end
      if (writer_beat == POSITION_BEATS - 1) begin
        last_beat_taken(beat / POSITION_BEATS);
        writer_beat = 0;
      end else
        writer_beat++;
    end
    src_index++;
    src_offering = 1'b0;
    if (src_index == src_end && !src_done) begin
      src_done = 1'b1;
      src_done_cycle = cycle;
      stall_at_src_done = stall_cycles;
    end
  endfunction

  function automatic void latency_done(int p);
    while (latency_queue.size() > 0 && latency_queue[0] <= p) begin
      int q;
      q = latency_queue.pop_front();
      if (q == p) begin
        latency_checked++;
        if (cycle - latency_last_beat[p] > latency_worst)
          latency_worst = cycle - latency_last_beat[p];
        if (shift_count - latency_base[p] > latency_shifts_worst)
          latency_shifts_worst = shift_count - latency_base[p];
      end
    end
  endfunction

  // Payload latency: the last word of a position leaves before the sixth
  // shift after its last LLR beat, with 16 cycles of slack. Flush shifts
  // cannot be seen at the ports, so once the stream has ended they are
  // bounded by one full pass each, plus the cycles the sink held off.
  function automatic void check_latency();
    int p;
    int need;
    longint start;
    longint deadline;
    if (latency_queue.size() == 0)
      return;
    p = latency_queue[0];
    need = latency_base[p] + LATENCY_SHIFTS;
    if (shift_count >= need) begin
      deadline = shift_cycle[need] + LATENCY_SLACK;
    end else if (src_done && flush_on) begin
      start = src_done_cycle;
      if (last_shift_cycle > start)
        start = last_shift_cycle;
      if (flush_cycle + 4 > start)
        start = flush_cycle + 4;
      deadline = start + longint'(need - shift_count) * pass_limit + LATENCY_SLACK + (stall_cycles - stall_at_src_done);
    end else
      return;
    if (cycle > deadline) begin
      fail($sformatf("position %0d: last payload word not out by cycle %0d (last LLR beat at cycle %0d)", p,
                     deadline, latency_last_beat[p]));
      void'(latency_queue.pop_front());
    end
  endfunction

  function automatic void check_payload();
    int w;
    bit expected_last;
    longint corrected;
    if (payload_held) begin
      if (!payload_valid)
        fail("payload_valid fell before the word was taken");
      else if (payload_data !== held_data || payload_last !== held_last)
        fail("payload word changed before it was taken");
    end
    payload_held = payload_valid && !payload_ready;
    held_data = payload_data;
    held_last = payload_last;
    if (payload_valid && !payload_ready)
      stall_cycles++;
    if (!(payload_valid && payload_ready))
      return;
    if (!expect_active) begin
      fail("payload word taken before any frame start was taken since reset");
      return;
    end
    if (expect_index >= expect_limit) begin
      fail($sformatf("unexpected payload word %h after all %0d expected words", payload_data, expect_limit));
      return;
    end
    w = expect_index;
    expected_last = (w % POSITION_WORDS) == POSITION_WORDS - 1;
    if (outcome_open) begin
      bit loaded_match;
      bit kept_match;
      loaded_match = loaded_possible && payload_data === word_mem[w];
      kept_match = kept_possible && payload_data === kept_mem[w];
      if (!loaded_match && !kept_match)
        fail($sformatf("payload word %0d (position %0d, column %0d): got %h, expected %h with the commit loaded or %h with it cancelled",
                       w, word_position[w], w % POSITION_WORDS, payload_data,
                       word_mem[w], kept_mem[w]));
      else begin
        loaded_possible = loaded_match;
        kept_possible = kept_match;
      end
      if (payload_last !== expected_last)
        fail($sformatf("payload word %0d: last %b, expected %b", w, payload_last, expected_last));
    end else if (payload_data !== word_mem[w] || payload_last !== expected_last) begin
      fail($sformatf("payload word %0d (position %0d, column %0d): got %h last %b, expected %h last %b", w,
                     word_position[w], w % POSITION_WORDS, payload_data, payload_last, word_mem[w], expected_last));
    end
    corrected = $countones(payload_data ^ hard_decisions(word_beat[w]));
    handshakes++;
    handshakes_total++;
    prefix_corrected[handshakes] = prefix_corrected[handshakes - 1] + corrected;
    prefix_decoded[handshakes] = prefix_decoded[handshakes - 1] + (payload_last ? 1 : 0);
    if (payload_last)
      latency_done(word_position[w]);
    expect_index++;
  endfunction

  function automatic int release_edges();
    return test_mode ? 0 : 2;
  endfunction

  task automatic clk_edge_checks();
    bit in_reset;
    bit llr_fire;
    bit payload_fire;
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end_run();
    end
    if (!reset_seen)
      return;
    llr_fire = llr_valid && llr_ready;
    payload_fire = payload_valid && payload_ready;
    if (!rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;

    // Reset: the outputs are gated from the assertion on, and the domain
    // stays in reset through the two synchronizer edges after release. Test
    // mode bypasses the synchronizer, so there the first edge takes a beat.
    in_reset = !rst_n || edges_since_release <= release_edges();
    if (in_reset) begin
      if (!rst_n && llr_ready)
        fail("llr_ready high while rst_n is asserted");
      else if (llr_fire)
        fail("LLR beat taken while the decoder is in reset");
      if (!rst_n && payload_valid)
        fail("payload_valid high while rst_n is asserted");
      else if (payload_fire)
        fail("payload word taken while the decoder is in reset");
      payload_held = 1'b0;
      return;
    end
    if (edges_since_release == release_edges() + 1 && !llr_ready)
      fail("llr_ready low in the first cycle after the decoder reset ended");

    observe_shift();
    if (!llr_ready && !await_shift)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run == 2)
      fail("llr_ready low for two cycles in a row with no shift awaited");
    if (llr_fire)
      take_beat();
    check_payload();
    check_latency();
  endtask

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit beat_is_frame_start(int beat);
    return beat_mem[beat][256];
  endfunction

  task automatic drive_clk_inputs();
    if (src_jump >= 0) begin
      src_index = src_jump;
      src_jump = -1;
      src_offering = 1'b0;
      src_done = 1'b0;
    end
    if (!src_offering && src_index < src_limit && cycle >= src_idle_until &&
        !(src_hold_frame_start && beat_is_frame_start(src_index))) begin
      if (src_gap_permille == 0 || ($urandom % 1000) >= src_gap_permille) begin
        src_offering = 1'b1;
        src_frame_start = beat_mem[src_index][256];
        src_data = beat_mem[src_index][255:0];

        // With scrambling on, a frame start flag on a beat that does not begin
        // a position and the payload columns of T1 and T2 must make no
        // difference to the payload.
        if (src_scramble && src_index % POSITION_BEATS != 0 && ($urandom % 1000) < 50)
          src_frame_start = 1'b1;
        if (src_scramble && position_first_word[src_index / POSITION_BEATS] < 0 &&
            src_index % POSITION_BEATS < POSITION_WORDS)
          src_data = random_data();
        // The writer must start a new frame after T2 by itself.
        if (src_count_frames && src_index != scenario_beat_base[0])
          src_frame_start = 1'b0;
        if (src_long_gap_permille > 0 && ($urandom % 1000) < src_long_gap_permille)
          src_idle_until = cycle + 50 + ($urandom % 350);
      end
    end
    if (src_offering) begin
      llr_valid = 1'b1;
      llr_frame_start = src_frame_start;
      llr_data = src_data;
    end else begin
      llr_valid = 1'b0;
      llr_frame_start = 1'($urandom);
      llr_data = random_data();
    end

    if (cycle < sink_block_until)
      payload_ready = 1'b0;
    else if (sink_stall_permille > 0)
      payload_ready = ($urandom % 1000) >= sink_stall_permille;
    else
      payload_ready = 1'b1;
  endtask

  always begin : clk_domain
    @(clk_sample);
    clk_edge_checks();
    @(posedge clk);
    #(clk_drive_ns);
    drive_clk_inputs();
  end

  // hclk domain bookkeeping
  int hreset_edges = 0;

  always begin : hclk_domain
    @(hclk_sample);
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && (!hreadyout || hresp))
        fail("hreadyout low or hresp ERROR during hresetn");
    end else
      hreset_edges = 0;
  end

  // AHB-Lite master
  // A sequence of transfers is queued and then run back to back, each
  // address phase overlapping the previous data phase.
  int xfer_count = 0;
  bit xfer_write [MAX_XFERS];
  logic [11:0] xfer_addr [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [2:0] xfer_size [MAX_XFERS];
  logic [1:0] xfer_trans [MAX_XFERS];
  bit xfer_select [MAX_XFERS];
  bit xfer_block [MAX_XFERS];
  bit xfer_expect_error [MAX_XFERS];
  bit xfer_check [MAX_XFERS];
  logic [31:0] xfer_expected [MAX_XFERS];
  string xfer_name [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  longint xfer_done_cycle [MAX_XFERS];
  bit idle_wdata_fixed = 1'b0;
  logic [31:0] idle_wdata = '0;

  function automatic void ahb_clear();
    xfer_count = 0;
  endfunction

  function automatic int ahb_raw(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                                 logic [1:0] trans, bit select, bit block, bit expect_error, string name);
    int i;
    i = xfer_count;
    if (i == MAX_XFERS) begin
      fail("bench: AHB sequence too long");
      return i - 1;
    end
    xfer_write[i] = write;
    xfer_addr[i] = address;
    xfer_wdata[i] = data;
    xfer_size[i] = size;
    xfer_trans[i] = trans;
    xfer_select[i] = select;
    xfer_block[i] = block;
    xfer_expect_error[i] = expect_error;
    xfer_check[i] = 1'b0;
    xfer_expected[i] = '0;
    xfer_name[i] = name;
    xfer_rdata[i] = '0;
    xfer_done_cycle[i] = 0;
    xfer_count++;
    return i;
  endfunction

  function automatic int add_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, string name = "");
    return ahb_raw(1'b1, address, data, 3'd2, TRANS_NONSEQ, 1'b1, 1'b0, expect_error, name);
  endfunction

  function automatic int add_read(logic [11:0] address, bit expect_error = 0, string name = "");
    return ahb_raw(1'b0, address, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 1'b0, expect_error, name);
  endfunction

  function automatic int add_check(logic [11:0] address, logic [31:0] expected, string name = "");
    int i;
    i = add_read(address, 1'b0, name);
    xfer_check[i] = 1'b1;
    xfer_expected[i] = expected;
    return i;
  endfunction

  function automatic string xfer_text(int i);
    return $sformatf("%s %s 0x%03h%s", xfer_write[i] ? "write" : "read", xfer_name[i], xfer_addr[i],
                     xfer_write[i] ? $sformatf(" = 0x%08h", xfer_wdata[i]) : "");
  endfunction

  function automatic void finish_transfer(int i, bit error_first, int waits);
    bit command_write;
    xfer_rdata[i] = hrdata;
    xfer_done_cycle[i] = cycle;
    command_write = xfer_write[i] && xfer_addr[i] == ADDR_COMMAND && xfer_size[i] == 3'd2;
    if (!hresp && waits != (command_write ? 1 : 0))
      fail($sformatf("%s: %0d wait states, expected %0d", xfer_text(i), waits, command_write ? 1 : 0));
    if (hresp && waits != 0)
      fail($sformatf("%s: wait state before an ERROR response", xfer_text(i)));
    if (hresp && !error_first)
      fail($sformatf("%s: ERROR response without a first cycle with hreadyout low", xfer_text(i)));
    if (!hresp && error_first)
      fail($sformatf("%s: hresp fell in the second cycle of an ERROR response", xfer_text(i)));
    if (hresp != xfer_expect_error[i])
      fail($sformatf("%s: %s response, expected %s", xfer_text(i), hresp ? "ERROR" : "OKAY",
                     xfer_expect_error[i] ? "ERROR" : "OKAY"));
    else if (!hresp && xfer_check[i] && hrdata !== xfer_expected[i])
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", xfer_text(i), hrdata, xfer_expected[i]));
  endfunction

  task automatic drive_idle_bus();
    hsel = 1'($urandom);
    haddr = 12'($urandom);
    htrans = TRANS_IDLE;
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
    hready_block = 1'b0;
  endtask

  // The sequence runs in its own process, so its body is built once. With
  // now set, the first address phase is driven at once instead of after the
  // next hclk edge (used for accesses right after a reset).
  bit ahb_start = 1'b0;
  bit ahb_busy = 1'b0;
  bit ahb_now = 1'b0;

  task automatic ahb_run(input bit now = 0);
    ahb_now = now;
    ahb_busy = 1'b1;
    ahb_start = 1'b1;
    wait (!ahb_busy);
  endtask

  always begin : ahb_master
    int next;
    int active;
    int shadow;
    bit error_first;
    bit blocked;
    int guard;
    int waits;
    wait (ahb_start);
    ahb_start = 1'b0;
    next = 0;
    active = -1;
    shadow = -1;
    error_first = 1'b0;
    blocked = 1'b0;
    guard = 0;
    waits = 0;
    if (!ahb_now) begin
      @(posedge hclk);
      #(hclk_drive_ns);
    end
    while (next < xfer_count || active >= 0) begin
      if (next < xfer_count) begin
        hsel = xfer_select[next];
        haddr = xfer_addr[next];
        htrans = xfer_trans[next];
        hwrite = xfer_write[next];
        hsize = xfer_size[next];
        hburst = 3'($urandom);
        hprot = 4'($urandom);
        hmastlock = 1'($urandom);
        hready_block = xfer_block[next] && !blocked;
      end else
        drive_idle_bus();
      if (active >= 0)
        hwdata = xfer_wdata[active];
      else if (shadow >= 0)
        hwdata = xfer_wdata[shadow];
      else if (idle_wdata_fixed)
        hwdata = idle_wdata;
      else
        hwdata = $urandom;
      shadow = -1;

      @(hclk_sample);
      if (!hresetn)
        fail("bench: AHB sequence run during hresetn");
      if (active >= 0) begin
        if (hreadyout) begin
          finish_transfer(active, error_first, waits);
          active = -1;
          error_first = 1'b0;
          waits = 0;
        end else begin
          // a COMMAND write takes one wait state, checked when it ends
          if (!hresp)
            waits++;
          else begin
            if (error_first)
              fail($sformatf("%s: ERROR response longer than two cycles", xfer_text(active)));
            error_first = 1'b1;
          end
        end
      end else if (!hreadyout || hresp)
        fail("hreadyout low or hresp ERROR with no transfer in its data phase");
      if (next < xfer_count) begin
        if (hready) begin
          if (xfer_select[next] && xfer_trans[next][1])
            active = next;
          else
            shadow = next;
          next++;
          blocked = 1'b0;
        end else if (hready_block)
          blocked = 1'b1;
      end

      @(posedge hclk);
      #(hclk_drive_ns);
      guard++;
      if (guard > 20 * MAX_XFERS) begin
        fail("bench: AHB sequence did not finish");
        break;
      end
    end
    drive_idle_bus();
    hwdata = $urandom;
    ahb_busy = 1'b0;
  end

  // Register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                                input string name = "");
    ahb_clear();
    void'(add_write(address, data, expect_error, name));
    ahb_run();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                               input string name = "");
    ahb_clear();
    void'(add_read(address, expect_error, name));
    ahb_run();
    data = xfer_rdata[0];
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    ahb_clear();
    void'(add_check(address, expected, name));
    ahb_run();
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status, 0, "STATUS");
    if (status[31:4] != 0)
      fail($sformatf("STATUS reads 0x%08h, undefined bits set", status));
  endtask

  task automatic check_status_bit(input int index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[index] != value)
      fail($sformatf("STATUS bit %0d is %b, expected %b %s", index, status[index], value, what));
  endtask

  task automatic wait_status_low(input int index, input int max_reads, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_status(status);
      if (!status[index])
        break;
      reads++;
      if (reads >= max_reads) begin
        fail($sformatf("STATUS bit %0d still set after %0d reads %s", index, reads, what));
        break;
      end
    end
  endtask

  task automatic set_flush(input bit on);
    write_register(ADDR_CONTROL, on ? 32'h1 : 32'h0, 0, "CONTROL");
    flush_on = on;
    flush_cycle = cycle;
  endtask

  task automatic commit_tables(input string what);
    write_register(ADDR_COMMAND, COMMIT, 0, "COMMAND");
    wait_status_low(COMMIT_PENDING, 200, {"after COMMIT ", what});
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, {"after COMMIT ", what});
  endtask

  // Snapshot: both counters must match the bench's count at one payload
  // handshake between the request and the end of SNAPSHOT_PENDING.
  task automatic snapshot_check(input string what, input bit require_nonzero = 0);
    int epoch;
    int low;
    snapshot_request(epoch, low);
    snapshot_verify(epoch, low, what, require_nonzero);
  endtask

  task automatic snapshot_request(output int epoch, output int low);
    epoch = reset_epoch;
    low = handshakes;
    write_register(ADDR_COMMAND, SNAPSHOT, 0, "COMMAND");
  endtask

  task automatic snapshot_verify(input int epoch, input int low, input string what, input bit require_nonzero);
    int high;
    logic [31:0] corrected;
    logic [31:0] decoded;
    bit found;
    wait_status_low(SNAPSHOT_PENDING, 200, {"after SNAPSHOT ", what});
    high = handshakes;
    if (reset_epoch != epoch)
      low = 0;
    snapshots++;
    if (high > low)
      snapshots_in_traffic++;
    if (prefix_decoded[high] > prefix_decoded[low])
      snapshots_across_last++;
    ahb_clear();
    void'(add_read(ADDR_CORRECTED_BITS, 0, "CORRECTED_BITS"));
    void'(add_read(ADDR_DECODED_POSITIONS, 0, "DECODED_POSITIONS"));
    ahb_run();
    corrected = xfer_rdata[0];
    decoded = xfer_rdata[1];
    snapshot_corrected = corrected;
    snapshot_decoded = decoded;
    found = 1'b0;
    for (int k = low; k <= high; k++)
      if (longint'(corrected) == prefix_corrected[k] && longint'(decoded) == prefix_decoded[k])
        found = 1'b1;
    if (!found)
      fail($sformatf("snapshot %s: CORRECTED_BITS %0d and DECODED_POSITIONS %0d match no handshake from %0d to %0d (%0d/%0d to %0d/%0d)",
                     what, corrected, decoded, low, high, prefix_corrected[low], prefix_decoded[low],
                     prefix_corrected[high], prefix_decoded[high]));
    if (require_nonzero && (corrected == 0 || decoded == 0))
      fail($sformatf("snapshot %s: counters are zero, the check needs traffic first", what));
  endtask

  // The expected totals are those of scenarios s to last, streamed back to back.
  task automatic check_counters(input int s, input string what, input int last = -1);
    logic [31:0] corrected;
    logic [31:0] decoded;
    longint expected_corrected;
    longint expected_decoded;
    expected_corrected = 0;
    expected_decoded = 0;
    for (int t = s; t <= ((last < s) ? s : last); t++) begin
      expected_corrected += longint'(scenario_meta[t][2]);
      expected_decoded += longint'(scenario_meta[t][3]);
    end
    if (outcome_open) begin
      if (loaded_possible == kept_possible)
        fail($sformatf("%s: the payload left %s outcome of the cancelled commit", what,
                       loaded_possible ? "either" : "neither"));
      else if (kept_possible)
        expected_corrected = scenario_kept_corrected[s];
    end
    snapshot_check(what);
    ahb_clear();
    void'(add_read(ADDR_CORRECTED_BITS, 0, "CORRECTED_BITS"));
    void'(add_read(ADDR_DECODED_POSITIONS, 0, "DECODED_POSITIONS"));
    ahb_run();
    corrected = xfer_rdata[0];
    decoded = xfer_rdata[1];
    if (corrected != expected_corrected || decoded != expected_decoded)
      fail($sformatf("%s: counters %0d and %0d, the model gives %0d and %0d", what, corrected, decoded,
                     expected_corrected, expected_decoded));
  endtask

  task automatic write_staging(input int s, input int set = 0);
    int base;
    base = 37 * set;
    if (set >= scenario_table_sets[s]) begin
      fail($sformatf("bench: scenario has no table set %0d", set));
      return;
    end
    ahb_clear();
    for (int i = 0; i < 36; i++) begin
      void'(add_write(table_address(i), scenario_tables[s][base + i], 0, "table"));
      void'(add_check(table_address(i), scenario_tables[s][base + i] & table_mask(i % 6), "table"));
    end
    void'(add_write(ADDR_TERM_SPACING, scenario_tables[s][base + 36], 0, "TERM_SPACING"));
    void'(add_check(ADDR_TERM_SPACING, scenario_tables[s][base + 36] & TERM_SPACING_MASK, "TERM_SPACING"));
    ahb_run();
  endtask

  task automatic check_staging(input int s, input bit defaults, input string what);
    ahb_clear();
    for (int i = 0; i < 36; i++)
      void'(add_check(table_address(i), defaults ? table_default(i % 6) : scenario_tables[s][i] & table_mask(i % 6),
                      {"table ", what}));
    void'(add_check(ADDR_TERM_SPACING, defaults ? TERM_SPACING_DEFAULT : scenario_tables[s][36] & TERM_SPACING_MASK,
                    {"TERM_SPACING ", what}));
    ahb_run();
  endtask

  // Resets
  task automatic assert_decoder_reset();
    @(posedge clk);
    #(clk_period_ns * 0.35);
    rst_n = 1'b0;
  endtask

  task automatic release_decoder_reset();
    @(posedge clk);
    #(clk_period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  function automatic bit near_clk_edge();
    realtime since;
    since = $realtime - clk_rise_time;
    return since < 0.05 || since > clk_period_ns - 0.05;
  endfunction

  // Release rst_n early in an hclk cycle, away from clk edges, so that an
  // access driven at once falls in the first hclk cycle after the release.
  task automatic release_decoder_reset_on_hclk();
    @(posedge hclk);
    #(0.6);
    while (near_clk_edge())
      #(0.05);
    rst_n = 1'b1;
  endtask

  // Stop clk after a number of rising edges, with clk low, and start it again.
  task automatic stop_decoder_clock(input int edges);
    repeat (edges) @(posedge clk);
    clk_stopped = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_decoder_clock();
    clk_stopped = 1'b0;
  endtask

  task automatic pulse_bus_reset(input int cycles);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 1'b0;
    wait (hreset_edges >= cycles);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 1'b1;
  endtask

  task automatic power_on();
    #0.3;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    release_decoder_reset();
    wait (hreset_edges >= 6);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 1'b1;
    ahb_clear();
    void'(add_check(ADDR_ID, ID_VALUE, "ID in the first cycle after hresetn"));
    void'(add_read(ADDR_CONFIG, 0, "CONFIG"));
    ahb_run(1);
    if (xfer_rdata[1][31:2] != 0 || xfer_rdata[1][1:0] < 1 || xfer_rdata[1][1:0] > 2)
      fail($sformatf("CONFIG reads 0x%08h, PORTS must be 1 or 2", xfer_rdata[1]));
    if (xfer_rdata[1][1:0] != 0)
      config_ports = int'(xfer_rdata[1][1:0]);
    pass_limit = ((6 + config_ports - 1) / config_ports) * SLOT_CYCLES + PASS_OVERHEAD;
  endtask

  task automatic check_idle_status(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] != 4'b1100)
      fail($sformatf("STATUS reads 0x%08h %s, expected DEFAULT_SET and WINDOW_EMPTY only", status, what));
  endtask

  // Streams
  task automatic stream(input int first_beat, input int end_beat, input int end_word);
    src_index = first_beat;
    src_end = end_beat;
    src_limit = end_beat;
    src_done = 1'b0;
    expect_limit = end_word;
  endtask

  task automatic wait_payload(input int words, input longint limit, input string what);
    `WAIT_CLK(expect_index >= words, limit, $sformatf("%s: %0d of %0d payload words out", what, expect_index, words))
  endtask

  // Stop the source at a beat, let the window settle and check that exactly
  // the positions that may leave have left.
  task automatic pause_at(input int s, input int stop_beat, input bit drain, input string what);
    int newest;
    int expected;
    src_limit = stop_beat;
    `WAIT_CLK(src_index >= stop_beat, 40 * pass_limit, {what, ": source did not reach its stop"})
    repeat ((drain ? 8 : 3) * pass_limit) @(posedge clk);
    newest = (stop_beat - 1) / POSITION_BEATS;
    expected = drain ? words_before(s, newest + 1) : words_before(s, newest - (LATENCY_SHIFTS - 2));
    if (expect_index != expected)
      fail($sformatf("%s: %0d payload words out, expected %0d", what, expect_index, expected));
    repeat (4) @(posedge hclk);
    check_status_bit(WINDOW_EMPTY, drain, {"at ", what});
  endtask

  task automatic finish_stream(input string what);
    `WAIT_CLK(src_done, 60 * pass_limit, {what, ": source did not finish"})
    set_flush(1'b1);
    wait_payload(expect_limit, 10 * pass_limit, what);
    repeat (2 * pass_limit) @(posedge clk);
    repeat (4) @(posedge hclk);
    check_status_bit(WINDOW_EMPTY, 1'b1, {"after ", what});
  endtask

  // Cycles from the first shift after a reset to shift n at full rate. A pass
  // skips the slot groups that hold no position, so the passes that fill the
  // window are shorter than a full one.
  function automatic longint fill_cycles(int n);
    longint total;
    total = 0;
    for (int i = 1; i < n; i++) begin
      int slots;
      slots = (i < 6) ? i : 6;
      total += ((slots + config_ports - 1) / config_ports) * SLOT_CYCLES + PASS_OVERHEAD;
    end
    return total;
  endfunction

  // Throughput from the shifts seen while the window is full
  task automatic report_throughput();
    string fill;
    int intervals;
    longint total;
    longint low;
    longint high;
    longint average;
    intervals = 0;
    total = 0;
    low = 1 << 30;
    high = 0;
    for (int i = 2; i <= shift_count; i++) begin
      longint interval;
      if (shift_position[i - 1] < 6 || shift_epoch[i] != shift_epoch[i - 1] ||
          shift_position[i] != shift_position[i - 1] + 1)
        continue;
      interval = shift_cycle[i] - shift_cycle[i - 1];
      intervals++;
      total += interval;
      if (interval < low)
        low = interval;
      if (interval > high)
        high = interval;
    end
    if (intervals < 50) begin
      fail($sformatf("only %0d steady-state shift intervals seen", intervals));
      return;
    end
    average = (total + intervals / 2) / intervals;
    $display("FIGURE ports %0d", config_ports);
    $display("FIGURE cycles_per_position %0d", average);
    note($sformatf("steady-state shift interval %0d to %0d cycles over %0d positions, worst payload latency %0d cycles",
                   low, high, intervals, latency_worst));
    if (low != pass_limit || high != pass_limit)
      fail($sformatf("steady-state shift interval %0d to %0d cycles, the schedule gives %0d with %0d ports", low,
                     high, pass_limit, config_ports));

    fill = "";
    for (int i = 2; i <= 7 && i <= shift_count; i++)
      fill = {fill, $sformatf(" %0d", shift_cycle[i] - shift_cycle[1])};
    note({"shifts 2 to 7 at", fill, " cycles after the first"});

    // Every slot is busy from the shift that brings position 5 in until the
    // pass after the last data shift ends, when the flush shifts begin.
    for (int i = 1; i <= shift_count; i++)
      if (shift_epoch[i] == reset_epoch && shift_position[i] == shift_position[1] + 5) begin
        note($sformatf("window full from %0.1f ns, last position in at %0.1f ns, flush shifts from one pass later",
                       shift_time[i], shift_time[shift_count]));
        break;
      end
  endtask

  // Runs
  task automatic run_workload();
    int s;
    s = load_scenario("workload");
    if (s < 0)
      return;
    if (scenario_meta[s][4] != TERM_SPACING_DEFAULT || scenario_meta[s][5] != 32'hFFFF_FFFF)
      fail("workload vectors are not for the default TERM_SPACING without a commit");
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    power_on();

    // snapshots land at different points of the payload bursts, and the
    // copies hold while the counters move on
    for (int k = 0; k < 24; k++) begin
      int target;
      longint limit;
      target = POSITION_WORDS * (8 + 3 * k) + (k % POSITION_WORDS);
      limit = 10 * pass_limit;
      if (k > 0) begin
        ahb_clear();
        void'(add_check(ADDR_CORRECTED_BITS, snapshot_corrected, "CORRECTED_BITS copy"));
        void'(add_check(ADDR_DECODED_POSITIONS, snapshot_decoded, "DECODED_POSITIONS copy"));
        ahb_run();
      end else begin
        // The first wait spans the window's fill, which takes a larger share
        // of ten passes with two ports. Position q enters at shift q + 1, so
        // its last word is due by shift q + 7 plus the latency slack.
        int last;
        `WAIT_CLK(shift_count > 0, pass_limit, "workload: no window shift")
        last = word_position[scenario_word_base[s] + target - 1] - scenario_beat_base[s] / POSITION_BEATS;
        limit = fill_cycles(last + 1 + LATENCY_SHIFTS) + LATENCY_SLACK;
        note($sformatf("first %0d payload words due %0d cycles after the first shift", target, limit));
        limit += shift_cycle[1] - cycle;
      end
      `WAIT_CLK(handshakes >= target, limit, "workload: payload stopped")
      if (k == 0)
        note($sformatf("first %0d payload words out %0d cycles after the first shift", target, cycle - shift_cycle[1]));
      snapshot_check($sformatf("%0d in traffic", k));

      // With FLUSH set in traffic, data still goes first, which the
      // steady-state shift interval shows at the frame boundary.
      if (k == 8)
        set_flush(1'b1);
    end

    finish_stream("workload");
    check_counters(s, "workload");
    report_throughput();
  endtask

  task automatic run_gaps();
    int s;
    int end_beat;
    int end_word;
    int hold_positions [3];
    hold_positions = '{12, 27, 41};
    s = load_scenario("workload");
    if (s < 0)
      return;
    end_beat = frame_first_beat[frame_of(s, 1)];
    end_word = frame_first_word[frame_of(s, 1)];
    stream(scenario_beat_base[s], end_beat, end_word);
    src_gap_permille = 250;
    src_long_gap_permille = 30;
    src_scramble = 1'b1;
    sink_stall_permille = 250;
    power_on();

    // the sink holds off for hundreds of cycles right after a shift
    foreach (hold_positions[i]) begin
      `WAIT_CLK(entered_position >= scenario_beat_base[s] / POSITION_BEATS + hold_positions[i], 80 * pass_limit,
                "gaps: position did not enter the window")
      sink_block_until = cycle + 300 + ($urandom % 300);
    end
    `WAIT_CLK(src_done, 80 * pass_limit, "gaps: source did not finish")
    sink_block_until = cycle + 400;
    finish_stream("gaps");
    snapshot_check("after gaps", 1);
  endtask

  task automatic run_frames();
    int s;
    s = load_scenario("frames");
    if (s < 0)
      return;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    src_count_frames = 1'b1;
    power_on();
    repeat (6) @(posedge hclk);
    check_idle_status("before traffic");

    // commit with the window idle
    write_staging(s);
    commit_tables("with the window idle");

    set_flush(1'b1);
    pause_at(s, (frame_position(s, 1) + 2) * POSITION_BEATS, 1'b0, "FLUSH and a stop between positions of frame 1");
    pause_at(s, (frame_position(s, 3) + 1) * POSITION_BEATS + 8, 1'b0, "FLUSH and a stop inside a position of frame 3");
    pause_at(s, frame_position(s, 5) * POSITION_BEATS, 1'b1, "FLUSH and a stop after frame 4");
    set_flush(1'b0);
    pause_at(s, frame_position(s, 7) * POSITION_BEATS, 1'b0, "no FLUSH and a stop after frame 6");
    set_flush(1'b1);
    repeat (8 * pass_limit) @(posedge clk);
    if (expect_index != words_before(s, frame_position(s, 7)))
      fail($sformatf("FLUSH set after frame 6: %0d payload words out, expected %0d", expect_index,
                     words_before(s, frame_position(s, 7))));
    src_limit = src_end;
    finish_stream("frames");
    check_counters(s, "frames");
  endtask

  task automatic run_midcommit();
    int s;
    int n;
    int commit;
    int status;
    s = load_scenario("midcommit");
    if (s < 0)
      return;
    n = int'(scenario_meta[s][5]);
    if (scenario_meta[s][5] == 32'hFFFF_FFFF || !scenario_has_tables[s]) begin
      fatal("midcommit vectors have no commit");
      return;
    end
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    power_on();
    write_staging(s);
    check_status_bit(DEFAULT_SET, 1'b1, "before the commit");
    src_limit = src_end;

    // commit right after position n has entered slot 0
    `WAIT_CLK(entered_position >= scenario_beat_base[s] / POSITION_BEATS + n, 60 * pass_limit,
              "midcommit: commit position did not enter the window")
    if (entered_position != scenario_beat_base[s] / POSITION_BEATS + n)
      fail("bench: missed the shift of the commit position");
    ahb_clear();
    commit = add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND");
    void'(add_write(table_address(3 * 6 + 3), 32'h0000_1234, 1, "staging while a commit is pending"));
    void'(add_check(table_address(3 * 6 + 3), scenario_tables[s][3 * 6 + 3], "staging after a refused write"));
    void'(add_write(ADDR_TERM_SPACING, 32'd9, 1, "TERM_SPACING while a commit is pending"));
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT while a commit is pending"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    void'(add_check(ADDR_TERM_SPACING, scenario_tables[s][36] & TERM_SPACING_MASK, "TERM_SPACING after a refused write"));
    ahb_run();
    if (!xfer_rdata[status][COMMIT_PENDING])
      fail("COMMIT_PENDING low right after COMMIT in traffic");
    note($sformatf("COMMIT written %0d cycles after position %0d entered slot 0", xfer_done_cycle[commit] - last_shift_cycle, n));
    if (xfer_done_cycle[commit] - last_shift_cycle > 40)
      fail("bench: COMMIT written too late for the scenario");
    wait_status_low(COMMIT_PENDING, 400, "after COMMIT in traffic");
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, "after COMMIT in traffic");

    finish_stream("midcommit");
    check_counters(s, "midcommit");
  endtask

  task automatic run_registers();
    int s;
    int status;
    logic [31:0] value;
    logic [11:0] unmapped [18];
    logic [11:0] read_only [5];

    s = load_scenario("workload");
    if (s < 0)
      return;
    stream(scenario_beat_base[s], scenario_beat_base[s], scenario_word_base[s]);
    power_on();
    repeat (6) @(posedge hclk);

    // reset values
    ahb_clear();
    void'(add_check(ADDR_ID, ID_VALUE, "ID"));
    void'(add_check(ADDR_CONFIG, config_ports, "CONFIG"));
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL"));
    void'(add_check(ADDR_COMMAND, 32'h0, "COMMAND"));
    void'(add_check(ADDR_STATUS, 32'hC, "STATUS"));
    void'(add_check(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, "TERM_SPACING"));
    void'(add_check(ADDR_CORRECTED_BITS, 32'h0, "CORRECTED_BITS"));
    void'(add_check(ADDR_DECODED_POSITIONS, 32'h0, "DECODED_POSITIONS"));
    ahb_run();
    check_staging(s, 1'b1, "after reset");

    // read right after write, undefined bits
    ahb_clear();
    void'(add_write(ADDR_CONTROL, 32'hFFFF_FFFE, 0, "CONTROL"));
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL"));
    void'(add_write(ADDR_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL"));
    void'(add_check(ADDR_CONTROL, 32'h1, "CONTROL"));
    void'(add_write(ADDR_CONTROL, 32'h0, 0, "CONTROL"));
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL"));
    void'(add_write(ADDR_TERM_SPACING, 32'hFFFF_FFFF, 0, "TERM_SPACING"));
    void'(add_check(ADDR_TERM_SPACING, 32'h3FF, "TERM_SPACING"));
    void'(add_write(ADDR_TERM_SPACING, 32'hFFFF_FC01, 0, "TERM_SPACING"));
    void'(add_check(ADDR_TERM_SPACING, 32'h001, "TERM_SPACING"));
    void'(add_write(ADDR_TERM_SPACING, 32'h0000_0155, 0, "TERM_SPACING"));
    void'(add_check(ADDR_TERM_SPACING, 32'h155, "TERM_SPACING"));
    void'(add_write(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, 0, "TERM_SPACING"));
    void'(add_check(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, "TERM_SPACING"));
    ahb_run();
    for (int pass = 0; pass < 3; pass++) begin
      ahb_clear();
      for (int i = 0; i < 36; i++) begin
        logic [31:0] data;
        data = (pass == 0) ? ~table_default(i % 6) : (pass == 1) ? $urandom : table_default(i % 6);
        void'(add_write(table_address(i), data, 0, "table"));
        void'(add_check(table_address(i), data & table_mask(i % 6), "table"));
      end
      ahb_run();
    end

    // bursts are series of single transfers
    ahb_clear();
    for (int i = 0; i < 4; i++)
      void'(ahb_raw(1'b1, table_address(12 + i), ~table_default(i), 3'd2, i == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1'b1,
                    1'b0, 1'b0, "burst"));
    for (int i = 0; i < 4; i++)
      void'(ahb_raw(1'b0, table_address(12 + i), 0, 3'd2, i == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1'b1, 1'b0, 1'b0,
                    "burst"));
    for (int i = 0; i < 4; i++)
      void'(add_write(table_address(12 + i), table_default(i), 0, "table"));
    ahb_run();
    for (int i = 0; i < 4; i++)
      if (xfer_rdata[4 + i] != (~table_default(i) & table_mask(i)))
        fail($sformatf("burst read of table word %0d gave 0x%08h", 12 + i, xfer_rdata[4 + i]));

    // ERROR responses, each changing nothing
    ahb_clear();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_raw(1'b1, ADDR_TERM_SPACING, 32'h77, 3'(size), TRANS_NONSEQ, 1'b1, 1'b0, 1'b1, "hsize not word"));
        void'(ahb_raw(1'b0, ADDR_ID, 0, 3'(size), TRANS_NONSEQ, 1'b1, 1'b0, 1'b1, "hsize not word"));
        void'(ahb_raw(1'b1, ADDR_CONTROL, 32'h1, 3'(size), TRANS_NONSEQ, 1'b1, 1'b0, 1'b1, "hsize not word"));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(add_write(ADDR_TERM_SPACING + 12'(offset), 32'h66, 1, "misaligned"));
      void'(add_write(ADDR_CONTROL + 12'(offset), 32'h1, 1, "misaligned"));
      void'(add_write(table_address(7) + 12'(offset), 32'h0, 1, "misaligned"));
      void'(add_read(ADDR_ID + 12'(offset), 1, "misaligned"));
    end
    void'(add_check(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, "TERM_SPACING after refused writes"));
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL after refused writes"));
    void'(add_check(table_address(7), table_default(1), "table after refused writes"));
    ahb_run();

    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h19C,
                 12'h1B8, 12'h1BC, 12'h1C0, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    ahb_clear();
    foreach (unmapped[i]) begin
      void'(add_read(unmapped[i], 1, "unmapped"));
      void'(add_write(unmapped[i], 32'hFFFF_FFFF, 1, "unmapped"));
    end
    ahb_run();
    check_staging(s, 1'b1, "after unmapped writes");

    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_CORRECTED_BITS, ADDR_DECODED_POSITIONS};
    ahb_clear();
    foreach (read_only[i])
      void'(add_write(read_only[i], 32'hFFFF_FFFF, 1, "read-only"));
    void'(add_write(ADDR_TERM_SPACING, 32'h0, 0, "TERM_SPACING zero"));
    void'(add_check(ADDR_TERM_SPACING, 32'h1, "TERM_SPACING after writing zero"));
    void'(add_write(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, 0, "TERM_SPACING"));
    void'(add_check(ADDR_ID, ID_VALUE, "ID after a refused write"));
    void'(add_check(ADDR_CONFIG, config_ports, "CONFIG after a refused write"));
    void'(add_check(ADDR_CORRECTED_BITS, 32'h0, "CORRECTED_BITS after a refused write"));
    void'(add_check(ADDR_DECODED_POSITIONS, 32'h0, "DECODED_POSITIONS after a refused write"));
    void'(add_check(ADDR_COMMAND, 32'h0, "COMMAND"));
    void'(add_check(ADDR_STATUS, 32'hC, "STATUS after a refused write"));
    ahb_run();

    // transfers that are not taken
    ahb_clear();
    void'(ahb_raw(1'b1, ADDR_TERM_SPACING, 32'h0AB, 3'd2, TRANS_NONSEQ, 1'b0, 1'b0, 1'b0, "hsel low"));
    void'(ahb_raw(1'b1, ADDR_TERM_SPACING, 32'h0AC, 3'd2, TRANS_IDLE, 1'b1, 1'b0, 1'b0, "IDLE"));
    void'(ahb_raw(1'b1, ADDR_TERM_SPACING, 32'h0AD, 3'd2, TRANS_BUSY, 1'b1, 1'b0, 1'b0, "BUSY"));
    void'(add_check(ADDR_TERM_SPACING, TERM_SPACING_DEFAULT, "TERM_SPACING after transfers not taken"));
    ahb_run();
    ahb_clear();
    void'(ahb_raw(1'b1, ADDR_COMMAND, SNAPSHOT, 3'd2, TRANS_NONSEQ, 1'b1, 1'b1, 1'b0, "SNAPSHOT held by hready"));
    ahb_run();
    wait_status_low(SNAPSHOT_PENDING, 200, "after SNAPSHOT");

    // COMMIT and SNAPSHOT in one write both start
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT | SNAPSHOT, 0, "COMMAND"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (xfer_rdata[status][1:0] != 2'b11)
      fail($sformatf("STATUS 0x%08h right after COMMIT and SNAPSHOT in one write", xfer_rdata[status]));
    wait_status_low(COMMIT_PENDING, 200, "after COMMIT");
    wait_status_low(SNAPSHOT_PENDING, 200, "after SNAPSHOT");
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, "after a commit");

    // a commit with the window idle is short, but the next transfers still meet it
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND"));
    void'(add_write(table_address(10), 32'h0, 1, "staging while a commit is pending"));
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT while a commit is pending"));
    void'(add_check(table_address(10), table_default(4), "staging after a refused write"));
    ahb_run();
    wait_status_low(COMMIT_PENDING, 200, "after COMMIT");

    // requests held up by a decoder in reset
    assert_decoder_reset();
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (!xfer_rdata[status][COMMIT_PENDING])
      fail("COMMIT_PENDING low right after COMMIT");
    repeat (20) @(posedge hclk);
    check_status_bit(COMMIT_PENDING, 1'b1, "with the decoder in reset");
    ahb_clear();
    for (int i = 0; i < 6; i++)
      void'(add_write(table_address(7 * i), 32'h0, 1, "staging while a commit is pending"));
    void'(add_write(ADDR_TERM_SPACING, 32'd7, 1, "TERM_SPACING while a commit is pending"));
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT while a commit is pending"));
    void'(add_write(ADDR_COMMAND, SNAPSHOT, 1, "SNAPSHOT while a commit is pending"));
    void'(add_write(ADDR_COMMAND, 32'h0, 1, "COMMAND while a commit is pending"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (xfer_rdata[status][1:0] != 2'b01)
      fail($sformatf("STATUS 0x%08h with a commit held by the decoder reset", xfer_rdata[status]));
    check_staging(s, 1'b1, "after refused writes");
    release_decoder_reset();
    wait_status_low(COMMIT_PENDING, 200, "after the decoder reset");

    ahb_clear();
    void'(add_check(ADDR_CORRECTED_BITS, 32'h0, "CORRECTED_BITS after a decoder reset"));
    void'(add_check(ADDR_DECODED_POSITIONS, 32'h0, "DECODED_POSITIONS after a decoder reset"));
    ahb_run();
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, "after the held commit");

    // a snapshot held by a decoder reset refuses a COMMIT
    assert_decoder_reset();
    ahb_clear();
    void'(add_write(ADDR_COMMAND, SNAPSHOT, 0, "COMMAND"));
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT while a snapshot is pending"));
    void'(add_write(ADDR_COMMAND, COMMIT | SNAPSHOT, 1, "COMMIT and SNAPSHOT while a snapshot is pending"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (xfer_rdata[status][1:0] != 2'b10)
      fail($sformatf("STATUS 0x%08h with a snapshot held by the decoder reset", xfer_rdata[status]));
    release_decoder_reset();
    wait_status_low(SNAPSHOT_PENDING, 200, "after the decoder reset");

    // a short stream on the committed defaults gives the counters something to hold
    stream(scenario_beat_base[s], scenario_beat_base[s] + 9 * POSITION_BEATS, words_before(s, scenario_beat_base[s] / POSITION_BEATS + 4));
    `WAIT_CLK(src_done, 30 * pass_limit, "registers: source did not finish")
    repeat (3 * pass_limit) @(posedge clk);
    if (expect_index != expect_limit)
      fail($sformatf("registers: %0d payload words out, expected %0d", expect_index, expect_limit));
    snapshot_check("after a short stream", 1);
  endtask

  task automatic run_decoder_reset();
    int s;
    int reset_beat;
    s = load_scenario("frames");
    if (s < 0)
      return;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    power_on();
    write_staging(s);
    commit_tables("before traffic");
    src_limit = src_end;
    `WAIT_CLK(handshakes >= 2 * POSITION_WORDS, 40 * pass_limit, "decoder_reset: no payload")
    snapshot_check("before the decoder reset", 1);

    // rst_n inside a position, a snapshot held over it, which refuses a COMMIT in the first
    // hclk cycle after it
    reset_beat = (frame_position(s, 2) + 1) * POSITION_BEATS + 7;
    `WAIT_CLK(src_index >= reset_beat, 40 * pass_limit, "decoder_reset: source did not reach the reset point")
    src_hold_frame_start = 1'b1;
    assert_decoder_reset();
    write_register(ADDR_COMMAND, SNAPSHOT, 0, "COMMAND");
    check_status_bit(SNAPSHOT_PENDING, 1'b1, "with the decoder in reset");
    release_decoder_reset_on_hclk();
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT in the first hclk cycle after rst_n, snapshot pending"));
    ahb_run(1);
    wait_status_low(SNAPSHOT_PENDING, 200, "after the decoder reset");
    if (handshakes != 0)
      fail("bench: payload before the snapshot after the decoder reset");
    ahb_clear();
    void'(add_check(ADDR_CORRECTED_BITS, 32'h0, "CORRECTED_BITS served after rst_n"));
    void'(add_check(ADDR_DECODED_POSITIONS, 32'h0, "DECODED_POSITIONS served after rst_n"));
    ahb_run();
    commit_tables("after the snapshot");
    note($sformatf("%0d beats dropped after the decoder reset", dropped_beats));
    src_hold_frame_start = 1'b0;

    // rst_n with a payload word waiting on the sink
    reset_beat = (frame_position(s, 5) + 2) * POSITION_BEATS + 3;
    `WAIT_CLK(src_index >= reset_beat, 40 * pass_limit, "decoder_reset: source did not reach the second reset point")
    sink_block_until = cycle + 6 * pass_limit;
    `WAIT_CLK(payload_valid && !payload_ready, 4 * pass_limit, "decoder_reset: no payload word waiting")
    src_hold_frame_start = 1'b1;
    assert_decoder_reset();
    repeat (8) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b1, "during rst_n alone");

    // a commit in the first hclk cycle after rst_n, with nothing pending
    release_decoder_reset_on_hclk();
    sink_block_until = 0;
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMIT in the first hclk cycle after rst_n"));
    ahb_run(1);
    wait_status_low(COMMIT_PENDING, 200, "after COMMIT in the first cycle");
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, "after COMMIT in the first cycle");
    src_hold_frame_start = 1'b0;

    finish_stream("decoder_reset");
    snapshot_check("at the end");
  endtask

  task automatic run_commit_reset();
    int s;
    int t;
    int status;
    int position;
    s = load_scenario("frames");
    if (s < 0)
      return;
    t = load_scenario("workload");
    if (t < 0)
      return;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    power_on();
    write_staging(s);
    commit_tables("before traffic");
    src_limit = src_end;

    // rst_n while a commit is pending: it is served again after the reset
    position = frame_position(s, 2) + 1;
    `WAIT_CLK(entered_position >= position, 40 * pass_limit, "commit_reset: position did not enter")
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (!xfer_rdata[status][COMMIT_PENDING])
      fail("COMMIT_PENDING low right after COMMIT in traffic");
    src_hold_frame_start = 1'b1;
    assert_decoder_reset();
    repeat (6) @(posedge clk);
    release_decoder_reset();
    wait_status_low(COMMIT_PENDING, 200, "after rst_n with a commit pending");
    repeat (4) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b0, "after the pending commit was served");
    src_hold_frame_start = 1'b0;

    // rst_n after a commit, with half the staging set rewritten: the default set must be used
    `WAIT_CLK(src_index >= (frame_position(s, 5) + 1) * POSITION_BEATS, 40 * pass_limit,
              "commit_reset: source did not reach frame 5")
    ahb_clear();
    for (int i = 0; i < 18; i++)
      void'(add_write(table_address(i), table_default(i % 6), 0, "table"));
    ahb_run();
    `WAIT_CLK(src_index % POSITION_BEATS >= 3 && src_index % POSITION_BEATS <= 10, 4 * pass_limit,
              "commit_reset: no mid-position point")
    assert_decoder_reset();
    src_jump = scenario_beat_base[t];
    src_end = scenario_beat_base[t] + 11 * POSITION_BEATS;
    src_limit = src_end;
    expect_limit = words_before(t, scenario_beat_base[t] / POSITION_BEATS + 6);
    repeat (5) @(posedge clk);
    release_decoder_reset();
    repeat (6) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b1, "after rst_n alone");
    `WAIT_CLK(src_done, 30 * pass_limit, "commit_reset: source did not finish")
    repeat (3 * pass_limit) @(posedge clk);
    if (expect_index != expect_limit)
      fail($sformatf("commit_reset: %0d payload words out on the default set, expected %0d", expect_index,
                     expect_limit));
    check_status_bit(DEFAULT_SET, 1'b1, "after decoding on the default set");
    check_status_bit(COMMIT_PENDING, 1'b0, "after decoding on the default set");
    snapshot_check("on the default set", 1);
  endtask

  task automatic run_bus_reset();
    int s;
    int position;
    int commit;
    longint shift_seen;
    s = load_scenario("bus_reset");
    if (s < 0)
      return;
    if (!scenario_has_kept[s] || scenario_table_sets[s] != 2 || scenario_meta[s][5] == 32'hFFFF_FFFF) begin
      fatal("bus_reset vectors need a commit in traffic, its table set and kept.hex");
      return;
    end
    outcome_open = 1'b1;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    power_on();
    write_staging(s);
    commit_tables("before traffic");
    src_limit = src_end;

    // hresetn right after COMMIT and SNAPSHOT, with a write offered during the reset
    position = frame_position(s, 2) + 1;
    `WAIT_CLK(entered_position >= position, 40 * pass_limit, "bus_reset: position did not enter")
    write_register(ADDR_COMMAND, COMMIT | SNAPSHOT, 0, "COMMAND");
    hresetn = 1'b0;
    hsel = 1'b1;
    haddr = ADDR_CONTROL;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    wait (hreset_edges >= 6);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 1'b1;
    idle_wdata_fixed = 1'b1;
    idle_wdata = 32'h1;
    ahb_clear();
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL in the first cycle after hresetn"));
    void'(add_check(ADDR_CORRECTED_BITS, 32'h0, "CORRECTED_BITS after hresetn"));
    void'(add_check(ADDR_DECODED_POSITIONS, 32'h0, "DECODED_POSITIONS after hresetn"));
    void'(add_check(ADDR_ID, ID_VALUE, "ID after hresetn"));
    ahb_run(1);
    idle_wdata_fixed = 1'b0;
    check_staging(s, 1'b1, "after hresetn");
    repeat (4) @(posedge hclk);
    check_status_bit(SNAPSHOT_PENDING, 1'b0, "after hresetn");
    check_status_bit(DEFAULT_SET, 1'b0, "after hresetn alone");
    wait_status_low(COMMIT_PENDING, 200, "after hresetn");

    // registers work again and the counters kept counting
    write_staging(s);
    commit_tables("after hresetn");
    snapshot_check("after hresetn", 1);
    write_staging(s, 1);

    // COMMIT of the second set once the commit window of pass n is open, then hresetn at
    // once. The set must be loaded whole from pass n + 1 or not at all, and the payload
    // shows which. A write follows in the first cycle after the reset.
    commit = scenario_beat_base[s] / POSITION_BEATS + int'(scenario_meta[s][5]);
    `WAIT_CLK(entered_position >= commit, 40 * pass_limit, "bus_reset: commit position did not enter")
    if (entered_position != commit)
      fail("bench: missed the shift of the commit position");
    shift_seen = last_shift_cycle;
    `WAIT_CLK(cycle >= shift_seen + pass_limit - 40, pass_limit, "bus_reset: pass did not reach its last slot")
    if (entered_position != commit)
      fail("bench: the window shifted before the COMMIT");
    write_register(ADDR_COMMAND, COMMIT, 0, "COMMAND");
    hresetn = 1'b0;
    wait (hreset_edges >= 5);
    @(posedge hclk);
    #(hclk_drive_ns);
    hresetn = 1'b1;
    ahb_clear();
    void'(add_write(ADDR_TERM_SPACING, 32'd3, 0, "TERM_SPACING in the first cycle after hresetn"));
    void'(add_check(ADDR_TERM_SPACING, 32'd3, "TERM_SPACING"));
    void'(add_check(ADDR_CONTROL, 32'h0, "CONTROL after hresetn"));
    ahb_run(1);
    flush_on = 1'b0;
    check_status_bit(COMMIT_PENDING, 1'b0, "after hresetn with a commit pending");

    finish_stream("bus_reset");
    if (loaded_possible && !kept_possible)
      note("the commit cut by hresetn was loaded");
    else if (kept_possible && !loaded_possible)
      note("the commit cut by hresetn was cancelled");
    check_counters(s, "bus_reset");
  endtask

  task automatic run_test_mode();
    int s;
    int reset_beat;
    s = load_scenario("frames");
    if (s < 0)
      return;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    test_mode = 1'b1;
    power_on();
    write_staging(s);
    commit_tables("in test mode");
    src_limit = src_end;
    `WAIT_CLK(handshakes >= 2 * POSITION_WORDS, 40 * pass_limit, "test_mode: no payload")
    snapshot_check("in test mode", 1);

    // rst_n over one clk edge inside a position, with a payload word waiting
    reset_beat = (frame_position(s, 3) + 1) * POSITION_BEATS + 6;
    `WAIT_CLK(src_index >= reset_beat, 40 * pass_limit, "test_mode: source did not reach the reset point")
    sink_block_until = cycle + 6 * pass_limit;
    `WAIT_CLK(payload_valid && !payload_ready, 4 * pass_limit, "test_mode: no payload word waiting")
    src_hold_frame_start = 1'b1;
    assert_decoder_reset();
    release_decoder_reset();
    sink_block_until = 0;
    repeat (8) @(posedge hclk);
    check_status_bit(DEFAULT_SET, 1'b1, "after rst_n in test mode");
    commit_tables("after rst_n in test mode");
    src_hold_frame_start = 1'b0;

    finish_stream("test_mode");
    note($sformatf("%0d beats dropped after the decoder reset", dropped_beats));
    snapshot_check("at the end", 1);
  endtask

  // The decoder clock stops with an acknowledge up. No request may take a stale
  // acknowledge as its own, so each stays pending until clk runs again.
  task automatic run_clock_stop();
    int s;
    int status;
    int epoch;
    int low;
    s = load_scenario("frames");
    if (s < 0)
      return;
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    power_on();
    repeat (6) @(posedge hclk);

    // a commit of the default staging set, with the window idle, then clk stops
    write_register(ADDR_COMMAND, COMMIT, 0, "COMMAND");
    stop_decoder_clock(5);
    repeat (20) @(posedge hclk);
    check_status_bit(COMMIT_PENDING, 1'b1, "with clk stopped after the acknowledge");
    check_status_bit(DEFAULT_SET, 1'b0, "after the commit was loaded");

    // hresetn drops the request, and a new COMMIT meets the old acknowledge
    pulse_bus_reset(5);
    ahb_clear();
    status = add_read(ADDR_STATUS, 0, "STATUS in the first cycle after hresetn");
    ahb_run(1);
    if (xfer_rdata[status][1:0] != 2'b00)
      fail($sformatf("STATUS 0x%08h after hresetn, nothing may be pending", xfer_rdata[status]));
    check_staging(s, 1'b1, "after hresetn with clk stopped");
    write_staging(s);
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND"));
    void'(add_write(table_address(20), 32'h0, 1, "staging while a commit is pending"));
    ahb_run();
    repeat (20) @(posedge hclk);
    check_status_bit(COMMIT_PENDING, 1'b1, "with clk stopped and the old acknowledge up");
    start_decoder_clock();
    wait_status_low(COMMIT_PENDING, 200, "after clk started again");
    check_staging(s, 1'b0, "after the commit");

    // set B must be in use, which the payload shows
    src_limit = src_end;
    `WAIT_CLK(handshakes >= 3 * POSITION_WORDS, 40 * pass_limit, "clock_stop: no payload")

    // a snapshot is served with clk stopped after the capture, the next one waits for clk
    snapshot_request(epoch, low);
    stop_decoder_clock(5);
    snapshot_verify(epoch, low, "with clk stopped after the acknowledge", 1'b1);
    snapshot_request(epoch, low);
    repeat (20) @(posedge hclk);
    check_status_bit(SNAPSHOT_PENDING, 1'b1, "with clk stopped and the old acknowledge up");
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 1, "COMMIT while a snapshot is pending"));
    ahb_run();
    start_decoder_clock();
    snapshot_verify(epoch, low, "after clk started again", 1'b1);

    finish_stream("clock_stop");
    check_counters(s, "clock_stop");
  endtask

  // The workload stream, the low-SNR stream and the workload stream again give
  // 300 data positions, so DECODED_POSITIONS carries out of its low byte. The
  // low-SNR stream leaves many marginal decisions, so that even one stored
  // label bit lost in one lane of one bank reaches the payload.
  task automatic run_counters();
    int s [3];
    string names [3];
    names = '{"workload", "low_snr", "workload"};
    for (int i = 0; i < 3; i++) begin
      s[i] = load_scenario(names[i]);
      if (s[i] < 0)
        return;
    end
    if (scenario_meta[s[1]][4] != TERM_SPACING_DEFAULT || scenario_meta[s[1]][5] != 32'hFFFF_FFFF)
      fail("low_snr vectors are not for the default TERM_SPACING without a commit");
    stream(scenario_beat_base[s[0]], scenario_end_beat(s[2]), scenario_end_word(s[2]));
    power_on();
    for (int k = 0; k < 6; k++) begin
      `WAIT_CLK(handshakes >= POSITION_WORDS * (250 + 2 * k) + 5 * k, 300 * pass_limit, "counters: payload stopped")
      snapshot_check($sformatf("near 256 positions, %0d", k), 1);
    end
    finish_stream("counters");
    check_counters(s[0], "counters", s[2]);
  endtask

  // The source stops inside the commit position once that position has entered slot 0, so
  // the pass waits at column 1 or later of its last slot group, where the table window is
  // already open. The commit is then served at once, and we allow only the handshake: six clk
  // cycles for the request's synchronizer, load and release, and twenty hclk cycles for the
  // COMMAND write, the acknowledge's synchronizer both ways and the STATUS reads.
  task automatic paused_commit_case(input int s, input int last_beat, input string what);
    int pause;
    int status;
    logic [31:0] value;
    realtime start;
    realtime limit;
    bit late;

    // set B and TERM_SPACING 3 committed with the window idle
    stream(scenario_beat_base[s], scenario_end_beat(s), scenario_end_word(s));
    src_limit = 0;
    entered_position = -1;
    write_staging(s);
    commit_tables({"with the window idle, ", what});

    pause = scenario_beat_base[s] / POSITION_BEATS + int'(scenario_meta[s][5]);
    src_limit = pause * POSITION_BEATS + last_beat + 1;
    `WAIT_CLK(src_index == src_limit && entered_position == pause, 20 * pass_limit,
              {what, ": the commit position did not enter slot 0"})
    repeat (3 * pass_limit) @(posedge clk);
    check_status_bit(WINDOW_EMPTY, 1'b0, {"with the source stopped, ", what});

    // new set and COMMIT while the source stays stopped
    write_staging(s, 1);
    limit = 6 * clk_period_ns + 20 * hclk_period_ns;
    start = $realtime;
    late = 1'b0;
    ahb_clear();
    void'(add_write(ADDR_COMMAND, COMMIT, 0, "COMMAND"));
    status = add_read(ADDR_STATUS, 0, "STATUS");
    ahb_run();
    if (!xfer_rdata[status][COMMIT_PENDING])
      fail($sformatf("COMMIT_PENDING low right after COMMIT, %s", what));
    // Past the limit the source stays stopped for a few passes more, so the log shows whether
    // the commit waits for the source or is only late.
    forever begin
      read_status(value);
      if (!value[COMMIT_PENDING]) begin
        note($sformatf("COMMIT_PENDING low %0.1f ns after COMMIT (limit %0.1f ns), %s", $realtime - start, limit,
                       what));
        break;
      end
      if ($realtime - start > limit && !late) begin
        fail($sformatf("COMMIT_PENDING still set %0.1f ns after COMMIT (limit %0.1f ns), %s", $realtime - start,
                       limit, what));
        late = 1'b1;
      end
      if ($realtime - start > 3 * pass_limit * clk_period_ns) begin
        note($sformatf("COMMIT_PENDING still set %0.1f ns after COMMIT with the source stopped, %s",
                       $realtime - start, what));
        break;
      end
    end
    if (src_index != src_limit || entered_position != pause)
      fail($sformatf("bench: the source or the window moved during the commit, %s", what));

    // the source resumes, and the new set must be in use from the pass after the stalled one
    src_limit = src_end;
    finish_stream(what);
    check_counters(s, what);
  endtask

  task automatic run_paused_commit();
    int s [2];
    string names [2];
    names = '{"paused_d1", "paused_t2"};
    for (int i = 0; i < 2; i++) begin
      s[i] = load_scenario(names[i]);
      if (s[i] < 0)
        return;
      if (scenario_meta[s[i]][5] == 32'hFFFF_FFFF || scenario_table_sets[s[i]] != 2 ||
          scenario_meta[s[i]][4] != 32'd3) begin
        fatal({names[i], " vectors need TERM_SPACING 3, a commit in traffic and its table set"});
        return;
      end
    end
    power_on();
    paused_commit_case(s[0], 0, "source stopped after beat 0 of D1");

    set_flush(1'b0);
    assert_decoder_reset();
    repeat (4) @(posedge clk);
    release_decoder_reset();
    repeat (6) @(posedge hclk);
    paused_commit_case(s[0], 1, "source stopped after beat 1 of D1");

    set_flush(1'b0);
    assert_decoder_reset();
    repeat (4) @(posedge clk);
    release_decoder_reset();
    repeat (6) @(posedge hclk);
    paused_commit_case(s[1], 0, "source stopped after beat 0 of T2");
  endtask

  // Main
  // Each run is its own process, which keeps the code Verilator generates for
  // any one of them small.
  string test = "workload";
  int test_id = -1;

  initial begin : main
    int seed;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_drive_ns = clk_period_ns * 0.2;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    note($sformatf("test %s, clk %0.3f ns, hclk %0.3f ns", test, clk_period_ns, hclk_period_ns));
    case (test)
      "workload": test_id = 0;
      "gaps": test_id = 1;
      "frames": test_id = 2;
      "midcommit": test_id = 3;
      "registers": test_id = 4;
      "decoder_reset": test_id = 5;
      "commit_reset": test_id = 6;
      "bus_reset": test_id = 7;
      "test_mode": test_id = 8;
      "clock_stop": test_id = 9;
      "counters": test_id = 10;
      "paused_commit": test_id = 11;
      default: fatal({"unknown test ", test});
    endcase
  end

  task automatic end_test();
    repeat (20) @(posedge clk);
    note($sformatf("%0d payload words checked, %0d positions timed (worst %0d cycles, %0d shifts after the last beat)",
                   handshakes_total, latency_checked, latency_worst, latency_shifts_worst));
    note($sformatf("%0d shifts seen (longest interval %0d cycles), %0d beats dropped, %0d sink stall cycles",
                   shift_count, shift_interval_worst, dropped_beats, stall_cycles));
    note($sformatf("%0d snapshots, %0d with payload moving, %0d across a payload_last handshake", snapshots,
                   snapshots_in_traffic, snapshots_across_last));
    if (handshakes_total > 0 && latency_checked == 0)
      fail("no position went through the payload latency check");
    end_run();
  endtask

  initial begin : workload_test
    wait (test_id == 0);
    run_workload();
    end_test();
  end

  initial begin : gaps_test
    wait (test_id == 1);
    run_gaps();
    end_test();
  end

  initial begin : frames_test
    wait (test_id == 2);
    run_frames();
    end_test();
  end

  initial begin : midcommit_test
    wait (test_id == 3);
    run_midcommit();
    end_test();
  end

  initial begin : registers_test
    wait (test_id == 4);
    run_registers();
    end_test();
  end

  initial begin : decoder_reset_test
    wait (test_id == 5);
    run_decoder_reset();
    end_test();
  end

  initial begin : commit_reset_test
    wait (test_id == 6);
    run_commit_reset();
    end_test();
  end

  initial begin : bus_reset_test
    wait (test_id == 7);
    run_bus_reset();
    end_test();
  end

  initial begin : test_mode_test
    wait (test_id == 8);
    run_test_mode();
    end_test();
  end

  initial begin : clock_stop_test
    wait (test_id == 9);
    run_clock_stop();
    end_test();
  end

  initial begin : counters_test
    wait (test_id == 10);
    run_counters();
    end_test();
  end

  initial begin : paused_commit_test
    wait (test_id == 11);
    run_paused_commit();
    end_test();
  end

endmodule
