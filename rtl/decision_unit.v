// Decision buffer and payload port. While a data position is in slot 5, each payload
// column's hard decisions are written to word j of the buffer as the column is decided,
// together with the number of bits that differ from the channel's hard decision. Words
// leave in column order through a two-entry output buffer, so payload_ready steers only a
// few flops; payload_last marks column 11.
module decision_unit (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  // read command of the port that takes slot 5, at stage 0
  input  wire        cmd_valid,
  input  wire        cmd_payload,
  input  wire [3:0]  cmd_column,
  input  wire [1:0]  cmd_edge,
  // lane outputs of that port at stage 8
  input  wire [255:0] v2c,
  input  wire [63:0]  channel_hard,
  // payload port
  output wire        payload_valid,
  input  wire        payload_ready,
  output wire        payload_last,
  output wire [63:0] payload_data,
  output wire        payload_empty,
  // counter snapshot
  input  wire        snapshot_request,
  output wire        snapshot_ack,
  output wire [63:0] counter_capture
);

  // word tags, stages 1 to 11
  reg [10:0] word_pipe;
  reg [43:0] column_pipe;

  always @(posedge clk) begin
    if (!reset_n) begin
      word_pipe <= 11'd0;
    end else begin
      word_pipe <= {word_pipe[9:0], cmd_valid & cmd_payload & (cmd_edge == 2'd0)};
    end
    column_pipe <= {column_pipe[39:0], cmd_column};
  end

  wire       write_word   = word_pipe[7];
  wire [3:0] write_column = column_pipe[31:28];
  wire       write_count  = word_pipe[10];
  wire [3:0] count_column = column_pipe[43:40];

  // hard decisions of the column
  reg [63:0] hard;
  integer lane;
  always @(*) begin
    for (lane = 0; lane < 64; lane = lane + 1) begin
      hard[lane] = v2c[4*lane+3];
    end
  end

  // corrected bits of a word, counted over three stages
  reg [63:0] difference;
  reg [31:0] partial;
  reg [6:0]  count;
  integer group;
  integer bit_index;
  always @(posedge clk) begin
    difference <= hard ^ channel_hard;
  end

  reg [31:0] group_sum;
  always @(*) begin
    for (group = 0; group < 8; group = group + 1) begin
      group_sum[4*group +: 4] = 4'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        group_sum[4*group +: 4] = group_sum[4*group +: 4] + {3'd0, difference[8*group + bit_index]};
      end
    end
  end

  always @(posedge clk) begin
    partial <= group_sum;
  end

  reg [11:0] half_count;
  always @(posedge clk) begin
    half_count[5:0]  <= {2'd0, partial[3:0]} + {2'd0, partial[7:4]}
                      + {2'd0, partial[11:8]} + {2'd0, partial[15:12]};
    half_count[11:6] <= {2'd0, partial[19:16]} + {2'd0, partial[23:20]}
                      + {2'd0, partial[27:24]} + {2'd0, partial[31:28]};
  end

  always @(*) begin
    count = {1'b0, half_count[5:0]} + {1'b0, half_count[11:6]};
  end

  // buffer
  wire [64*12-1:0] word_all;
  wire [7*12-1:0]  count_all;
  wire [11:0]      word_ready;
  reg  [3:0]       read_pointer;

  // output entries: two words, filled in turn and offered in turn
  reg  [1:0]       entry_valid;
  reg              fill_pointer;
  reg              offer_pointer;
  wire             fill = word_ready[read_pointer] & ~entry_valid[fill_pointer];

  genvar entry;
  generate
    for (entry = 0; entry < 12; entry = entry + 1) begin : g_entry
      wire gclk_word;
      clock_gate u_gate_word (
        .clk       (clk),
        .enable    (write_word & (write_column == entry)),
        .scan_en   (scan_en),
        .gated_clk (gclk_word)
      );

      reg [63:0] word;
      always @(posedge gclk_word) begin
        word <= hard;
      end
      assign word_all[64*entry +: 64] = word;

      reg [6:0] word_count;
      always @(posedge clk) begin
        if (write_count && count_column == entry) begin
          word_count <= count;
        end
      end
      assign count_all[7*entry +: 7] = word_count;

      reg pending;
      always @(posedge clk) begin
        if (!reset_n) begin
          pending <= 1'b0;
        end else if (write_count && count_column == entry) begin
          pending <= 1'b1;
        end else if (fill && read_pointer == entry) begin
          pending <= 1'b0;
        end
      end
      assign word_ready[entry] = pending;
    end
  endgenerate

  // word at the read pointer
  wire [63:0] next_word  = word_all[64*read_pointer +: 64];
  wire [6:0]  next_count = count_all[7*read_pointer +: 7];
  wire        next_last  = (read_pointer == 4'd11);

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 4'd0;
      fill_pointer <= 1'b0;
    end else if (fill) begin
      read_pointer <= (read_pointer == 4'd11) ? 4'd0 : read_pointer + 4'd1;
      fill_pointer <= ~fill_pointer;
    end
  end

  wire [64*2-1:0] entry_data;
  wire [7*2-1:0]  entry_count;
  wire [1:0]      entry_last;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_out
      wire gclk_out;
      clock_gate u_gate_out (
        .clk       (clk),
        .enable    (fill & (fill_pointer == half)),
        .scan_en   (scan_en),
        .gated_clk (gclk_out)
      );

      reg [63:0] data_q;
      reg [6:0]  count_q;
      reg        last_q;
      always @(posedge gclk_out) begin
        data_q  <= next_word;
        count_q <= next_count;
        last_q  <= next_last;
      end
      assign entry_data[64*half +: 64] = data_q;
      assign entry_count[7*half +: 7]  = count_q;
      assign entry_last[half]          = last_q;
    end
  endgenerate

  // Only the valid bits, the offer pointer and the handshake flop see payload_ready. The
  // entries fill from registered state alone, so a taken entry is refilled a cycle later.
  reg  out_valid;
  wire handshake = out_valid & payload_ready;

  wire [1:0] taken      = {2{handshake}} & {offer_pointer, ~offer_pointer};
  wire [1:0] filled     = {2{fill}} & {fill_pointer, ~fill_pointer};
  wire [1:0] valid_next = (entry_valid & ~taken) | filled;
  wire       offer_next = offer_pointer ^ handshake;

  always @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= 2'd0;
      offer_pointer <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      offer_pointer <= offer_next;
      out_valid     <= offer_next ? valid_next[1] : valid_next[0];
    end
  end

  assign payload_valid = out_valid;
  // The entries have no reset, so the flag is held low while no word is offered.
  assign payload_last  = out_valid & (offer_pointer ? entry_last[1] : entry_last[0]);
  assign payload_data  = offer_pointer ? entry_data[127:64] : entry_data[63:0];

  // the counters add a handshake one cycle later, from copies of the word taken
  reg       counted;
  reg [6:0] counted_bits;
  reg       counted_last;
  always @(posedge clk) begin
    if (!reset_n) begin
      counted <= 1'b0;
    end else begin
      counted <= handshake;
    end
    counted_bits <= offer_pointer ? entry_count[13:7] : entry_count[6:0];
    counted_last <= payload_last;
  end

  // registered, since it gates the window shift; a word can only enter during a pass
  reg empty_q;
  always @(posedge clk) begin
    if (!reset_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= ~|word_pipe & ~|word_ready & ~|entry_valid;
    end
  end

  assign payload_empty = empty_q;

  // counters: the low byte adds, the upper 24 bits step on its carry; the step is
  // written as prefix ANDs to keep the carry out of a 32-bit ripple
  function automatic [23:0] step;
    input [23:0] value;
    integer i;
    begin
      for (i = 0; i < 24; i = i + 1) begin
        step[i] = value[i] ^ (&(value | (24'hFFFFFF << i)));
      end
    end
  endfunction

  reg [31:0] corrected_bits;
  reg [31:0] decoded_positions;

  wire [8:0]  corrected_low  = {1'b0, corrected_bits[7:0]} + {2'd0, counted_bits};
  wire [23:0] corrected_high = step(corrected_bits[31:8]);
  wire [8:0]  decoded_low    = {1'b0, decoded_positions[7:0]} + 9'd1;
  wire [23:0] decoded_high   = step(decoded_positions[31:8]);

  always @(posedge clk) begin
    if (!reset_n) begin
      corrected_bits    <= 32'd0;
      decoded_positions <= 32'd0;
    end else if (counted) begin
      corrected_bits[7:0] <= corrected_low[7:0];
      if (corrected_low[8]) begin
        corrected_bits[31:8] <= corrected_high;
      end
      if (counted_last) begin
        decoded_positions[7:0] <= decoded_low[7:0];
        if (decoded_low[8]) begin
          decoded_positions[31:8] <= decoded_high;
        end
      end
    end
  end

  // snapshot: both counters in one cycle, held while the acknowledge is up
  wire request;
  sync_cell u_sync_snapshot (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request)
  );

  // In a decoder reset the acknowledge may fall with the request but never rises, and the
  // capture holds, because the AHB side may still copy it on an acknowledge that it has seen.
  reg ack;
  always @(posedge clk) begin
    ack <= request & (ack | reset_n);
  end

  wire gclk_capture;
  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (request & ~ack & reset_n),
    .scan_en   (scan_en),
    .gated_clk (gclk_capture)
  );

  reg [63:0] capture;
  always @(posedge gclk_capture) begin
    capture <= {decoded_positions, corrected_bits};
  end

  assign snapshot_ack    = ack;
  assign counter_capture = capture;

endmodule
