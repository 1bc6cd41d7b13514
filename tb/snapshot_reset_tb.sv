// Counter snapshot against a decoder reset at every clk phase
`timescale 1ns/1fs

module snapshot_reset_tb;

  localparam int STEPS = 160;
  localparam int STREAM_BEATS = 5 * 15 + 1;
  localparam int POSITION_WORDS = 12;
  localparam int RESET_EDGES = 4;
  localparam int WORDS_WAIT_CYCLES = 3000;
  localparam int COPY_WAIT_CYCLES = 400;
  localparam realtime WATCHDOG_NS = 400_000.0;

  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CORRECTED_BITS = 12'h020;
  localparam logic [11:0] ADDR_DECODED_POSITIONS = 12'h024;
  localparam logic [31:0] SNAPSHOT = 32'h2;

  // clk edges fall on whole ps. hclk is offset by half a ps, so that no hclk edge meets a clk
  // edge and every edge order in the sweep is decided by the design, not by the simulator.
  localparam realtime CLK_HIGH_NS = 0.444;
  localparam realtime CLK_LOW_NS = 0.445;
  localparam realtime CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam realtime HCLK_PERIOD_NS = 2.0;
  localparam realtime HCLK_FIRST_RISE_NS = 1.7005;
  localparam realtime SAMPLE_LEAD_NS = 0.01;
  localparam realtime CLK_DRIVE_NS = 0.2;
  localparam realtime HCLK_DRIVE_NS = 0.4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic llr_valid = 1'b0;
  logic llr_frame_start = 1'b0;
  logic [255:0] llr_data = '0;
  wire llr_ready;
  wire payload_valid;
  wire payload_last;
  wire [63:0] payload_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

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
    .payload_ready(1'b1),
    .payload_last(payload_last),
    .payload_data(payload_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  event clk_sample;
  event hclk_sample;

  initial begin : clk_generator
    forever begin
      #(CLK_LOW_NS - SAMPLE_LEAD_NS);
      -> clk_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin : hclk_generator
    #(HCLK_FIRST_RISE_NS - SAMPLE_LEAD_NS);
    forever begin
      -> hclk_sample;
      #(SAMPLE_LEAD_NS);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
    end
  end

  // Edge times in integer fs (the cast rounds), so that an edge time given as the argument is
  // never rounded back onto itself
  function automatic longint to_fs(realtime value);
    return longint'(value * 1.0e6);
  endfunction

  function automatic realtime next_rise(realtime after, realtime first, realtime period);
    longint count;
    count = (to_fs(after) - to_fs(first)) / to_fs(period) + 1;
    return (to_fs(first) + count * to_fs(period)) / 1.0e6;
  endfunction

  function automatic realtime next_clk_rise(realtime after);
    return next_rise(after, CLK_LOW_NS, CLK_PERIOD_NS);
  endfunction

  function automatic realtime next_hclk_rise(realtime after);
    return next_rise(after, HCLK_FIRST_RISE_NS, HCLK_PERIOD_NS);
  endfunction

  // Verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL: %s (%0.4f ns)", message, $realtime);
  endfunction

  task automatic finish_run(input int iterations, input int failed, input int in_interval, input int before_ack);
    if (iterations != STEPS + 1)
      fail($sformatf("%0d of %0d iterations done", iterations, STEPS + 1));
    if (in_interval == 0)
      fail("no iteration asserted rst_n between the acknowledge and the copy");
    if (errors == 0) begin
      $display("SNAPSHOT RESET PASS: %0d iterations, %0d with rst_n between the acknowledge and the copy, %0d before the acknowledge",
               iterations, in_interval, before_ack);
      $finish;
      return;
    end
    $display("SNAPSHOT RESET FAIL: %0d errors, %0d of %0d iterations failed", errors, failed, iterations);
    $fatal(1, "snapshot reset check failed");
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("SNAPSHOT RESET FAIL: the run did not finish");
    $fatal(1, "watchdog");
  end

  // Vectors, of which the first position is used
  logic [259:0] beats [8192];
  logic [63:0] words [8192];

  function automatic bit load_vectors();
    for (int i = 0; i < $size(beats); i++)
      beats[i] = 'x;
    for (int i = 0; i < $size(words); i++)
      words[i] = 'x;
    $readmemh("tests/cases/workload/llr.hex", beats);
    $readmemh("tests/cases/workload/payload.hex", words);
    for (int i = 0; i < STREAM_BEATS; i++)
      if ($isunknown(beats[i]))
        return 0;
    for (int i = 0; i < POSITION_WORDS; i++)
      if ($isunknown(words[i]))
        return 0;
    return beats[0][256] == 1'b1;
  endfunction

  function automatic int corrected_in_word(int column, logic [63:0] word);
    logic [63:0] channel;
    for (int i = 0; i < 64; i++)
      channel[i] = ~beats[column][4 * i + 3];
    return $countones(word ^ channel);
  endfunction

  // LLR source and payload sink
  int source_index = 0;
  int source_limit = 0;
  int words_taken = 0;
  int corrected_total = 0;
  int positions_total = 0;

  always begin : clk_ports
    @(clk_sample);
    if (llr_valid && llr_ready)
      source_index++;
    if (payload_valid && rst_n) begin
      if (words_taken >= POSITION_WORDS)
        fail("payload word beyond position 0");
      else begin
        if (payload_data !== words[words_taken] || payload_last !== (words_taken == POSITION_WORDS - 1))
          fail($sformatf("payload word %0d: got %h last %b, expected %h", words_taken, payload_data,
                         payload_last, words[words_taken]));
        corrected_total += corrected_in_word(words_taken, payload_data);
        if (payload_last)
          positions_total++;
        words_taken++;
      end
    end
    @(posedge clk);
    #(CLK_DRIVE_NS);
    llr_valid = source_index < source_limit;
    llr_frame_start = llr_valid ? beats[source_index][256] : 1'b0;
    llr_data = llr_valid ? beats[source_index][255:0] : '0;
  end

  // AHB-Lite, one transfer at a time
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    forever begin
      @(hclk_sample);
      if (hreadyout)
        break;
      @(posedge hclk);
      #(HCLK_DRIVE_NS);
    end
    read_data = hrdata;
    if (hresp)
      fail($sformatf("ERROR response at 0x%03h", address));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(1'b1, address, data, unused);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'h0, data);
  endtask

  // Probes inside the design: the decoder's acknowledge and capture, and the AHB side's request
  // and copy enable
  wire probe_ack = dut.u_decision_unit.ack;
  wire [63:0] probe_capture = dut.u_decision_unit.capture;
  wire probe_request = dut.u_ahb_regs.snapshot_req;
  wire probe_copy = dut.u_ahb_regs.snapshot_copy;

  bit recording = 1'b0;
  realtime request_time;
  realtime ack_times [$];
  logic [63:0] ack_captures [$];
  realtime capture_change_times [$];
  realtime copy_time;
  logic [63:0] copy_value;
  bit copy_seen = 1'b0;

  // The capture loads on the edge that raises the acknowledge, so it is read a little later.
  always @(posedge probe_ack)
    if (recording) begin
      realtime rise;
      rise = $realtime;
      #(CLK_HIGH_NS / 4.0);
      ack_times.push_back(rise);
      ack_captures.push_back(probe_capture);
    end

  always @(probe_capture)
    if (recording)
      capture_change_times.push_back($realtime);

  always @(hclk_sample)
    if (recording && !copy_seen && probe_copy) begin
      copy_seen = 1'b1;
      copy_time = $realtime + SAMPLE_LEAD_NS;
      copy_value = probe_capture;
    end

  // Decoder reset
  realtime reset_time;
  realtime reset_first_edge;
  bit reset_done;

  task automatic decoder_reset_at(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
    rst_n = 1'b0;
    reset_time = $realtime;
    @(posedge clk);
    reset_first_edge = $realtime;
    repeat (RESET_EDGES - 1) @(posedge clk);
    #(CLK_PERIOD_NS * 0.45);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // One iteration: decode position 0, request a snapshot and assert rst_n at a point of the
  // sweep from the request's rise to the copy that would follow an undisturbed acknowledge.
  task automatic iteration(input int step, inout int in_interval, inout int before_ack);
    logic [31:0] value;
    logic [63:0] counted;
    logic [63:0] expected;
    logic [63:0] read_pair;
    realtime ack_due;
    realtime copy_due;
    realtime when;
    realtime first_ack;
    int used;
    bit taken;
    int waited;

    // traffic: position 0 is decided once position 5 has entered
    words_taken = 0;
    corrected_total = 0;
    positions_total = 0;
    source_index = 0;
    source_limit = STREAM_BEATS;
    waited = 0;
    while (words_taken < POSITION_WORDS && waited < WORDS_WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (words_taken < POSITION_WORDS) begin
      fail($sformatf("step %0d: %0d of %0d payload words out", step, words_taken, POSITION_WORDS));
      decoder_reset_at($realtime);
      return;
    end
    repeat (20) @(posedge clk);
    counted = {32'(positions_total), 32'(corrected_total)};
    if (corrected_total == 0 || positions_total == 0) begin
      fail($sformatf("step %0d: counters %0d and %0d, the check needs both nonzero", step, corrected_total,
                     positions_total));
      decoder_reset_at($realtime);
      return;
    end

    // snapshot request and the reset
    ack_times.delete();
    ack_captures.delete();
    capture_change_times.delete();
    copy_seen = 1'b0;
    reset_done = 1'b0;
    request_time = -1.0;
    recording = 1'b1;
    fork
      begin
        @(posedge probe_request);
        request_time = $realtime;
        ack_due = next_clk_rise(next_clk_rise(next_clk_rise(request_time)));
        copy_due = next_hclk_rise(ack_due + 2.0 * HCLK_PERIOD_NS);
        when = request_time + (copy_due - request_time) * step / STEPS;

        // clk edges fall on whole ps, so keep rst_n off them
        if (to_fs(when) % 1000 == 0)
          when += 0.0001;
        decoder_reset_at(when);
      end
    join_none
    bus_write(ADDR_COMMAND, SNAPSHOT);
    waited = 0;
    forever begin
      bus_read(ADDR_STATUS, value);
      if (!value[1])
        break;
      waited++;
      if (waited > COPY_WAIT_CYCLES) begin
        fail($sformatf("step %0d: SNAPSHOT_PENDING still set", step));
        break;
      end
    end
    wait (reset_done);
    bus_read(ADDR_CORRECTED_BITS, value);
    read_pair[31:0] = value;
    bus_read(ADDR_DECODED_POSITIONS, value);
    read_pair[63:32] = value;
    recording = 1'b0;

    // The first acknowledge after the request took the snapshot if it rose no later than the
    // first clk edge that saw rst_n low, because the counters clear on the edge after.
    if (!copy_seen || ack_times.size() == 0) begin
      fail($sformatf("step %0d: %s", step, copy_seen ? "copy without an acknowledge" : "no copy"));
      return;
    end
    first_ack = ack_times[0];
    taken = first_ack <= reset_first_edge;
    expected = taken ? counted : 64'd0;
    used = 0;
    foreach (ack_times[i])
      if (ack_times[i] < copy_time)
        used = i;
    if (taken && used != 0)
      fail($sformatf("step %0d: the acknowledge of %0.4f ns was dropped, the copy at %0.4f ns took one of %0.4f ns",
                     step, first_ack, copy_time, ack_times[used]));
    foreach (capture_change_times[i])
      if (capture_change_times[i] > ack_times[used] && capture_change_times[i] <= copy_time)
        fail($sformatf("step %0d: capture changed at %0.4f ns, after the acknowledge at %0.4f ns and before the copy at %0.4f ns (rst_n at %0.4f ns)",
                       step, capture_change_times[i], ack_times[used], copy_time, reset_time));
    if (copy_value !== ack_captures[used] || read_pair !== ack_captures[used])
      fail($sformatf("step %0d: captured %0d/%0d at %0.4f ns, copied %0d/%0d at %0.4f ns, read %0d/%0d (rst_n at %0.4f ns)",
                     step, ack_captures[used][31:0], ack_captures[used][63:32], ack_times[used], copy_value[31:0],
                     copy_value[63:32], copy_time, read_pair[31:0], read_pair[63:32], reset_time));
    if (ack_captures[used] !== expected)
      fail($sformatf("step %0d: rst_n at %0.4f ns, first acknowledge at %0.4f ns: captured %0d/%0d, expected %0d/%0d (%s)",
                     step, reset_time, first_ack, ack_captures[used][31:0], ack_captures[used][63:32],
                     expected[31:0], expected[63:32], taken ? "counters before the reset" : "cleared counters"));
    if (reset_time >= first_ack && reset_time <= copy_time)
      in_interval++;
    else if (reset_time < first_ack)
      before_ack++;
    if (step == 0 || step == STEPS / 2 || step == STEPS)
      $display("step %0d: request %0.4f ns, rst_n %0.4f ns, acknowledge %0.4f ns, copy %0.4f ns, pair %0d/%0d",
               step, request_time, reset_time, first_ack, copy_time, read_pair[31:0], read_pair[63:32]);

    // the decoder leaves reset before the next stream
    repeat (4) @(posedge clk);
  endtask

  initial begin : main
    int iterations;
    int failed;
    int in_interval;
    int before_ack;
    if (!load_vectors()) begin
      $display("SNAPSHOT RESET FAIL: vectors in tests/cases/workload are missing or short");
      $fatal(1, "no vectors");
    end

    // power on: both resets, hresetn for six hclk cycles
    repeat (10) @(posedge clk);
    #(CLK_PERIOD_NS * 0.45);
    rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);

    iterations = 0;
    in_interval = 0;
    before_ack = 0;
    failed = 0;
    for (int step = 0; step <= STEPS; step++) begin
      int errors_before;
      errors_before = errors;
      iteration(step, in_interval, before_ack);
      iterations++;
      if (errors > errors_before)
        failed++;
    end
    finish_run(iterations, failed, in_interval, before_ack);
  end

endmodule
