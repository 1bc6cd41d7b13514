// The sequencer against a mutant copy of it, on the same inputs. Table sets are two bits a
// slot and two of TERM_SPACING, enough for the proof to tell which set a table copy holds.
module sequencer_mutant #(
  parameter PORTS       = 1,
  parameter MUTANT      = 91,
  parameter TABLES_ONLY = 0
) (
  input wire               clk,
  input wire               reset_n,
  input wire               flush_request,
  input wire               first_taken,
  input wire [6:0]         next_position,
  input wire [3:0]         beats_written,
  input wire               payload_empty,
  input wire               request,
  input wire [13:0]        staging
);

  localparam integer WIDTH = 19 * PORTS + 29;
  localparam [13:0]  DEFAULT_SET = 14'h2E4C;

  wire             window_written;
  wire             window_mutant;
  wire             fetch_written;
  wire             fetch_mutant;
  wire             commit_written;
  wire             commit_mutant;
  wire [WIDTH-1:0] outputs_written;
  wire [WIDTH-1:0] outputs_mutant;

  window_control #(
    .PORTS (PORTS)
  ) u_written (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush_request (flush_request),
    .first_taken   (first_taken),
    .next_position (next_position),
    .beats_written (beats_written),
    .payload_empty (payload_empty),
    .commit_now    (commit_written),
    .commit_window (window_written),
    .fetch         (fetch_written),
    .fetch_slot    (outputs_written[3*PORTS-1:0]),
    .shift_now     (outputs_written[3*PORTS]),
    .shift         (outputs_written[3*PORTS+1]),
    .enter_bank    (outputs_written[3*PORTS+2 +: 3]),
    .window_empty  (outputs_written[3*PORTS+5]),
    .read_ahead    (outputs_written[3*PORTS+6 +: 4]),
    .cmd_valid     (outputs_written[3*PORTS+10 +: PORTS]),
    .cmd_bank      (outputs_written[4*PORTS+10 +: 3*PORTS]),
    .cmd_row       (outputs_written[7*PORTS+10 +: 5*PORTS]),
    .cmd_c2v       (outputs_written[12*PORTS+10 +: PORTS]),
    .cmd_merge     (outputs_written[13*PORTS+10 +: PORTS]),
    .cmd_decide    (outputs_written[14*PORTS+10 +: PORTS]),
    .cmd_payload   (outputs_written[15*PORTS+10 +: PORTS]),
    .cmd_buffer    (outputs_written[16*PORTS+10 +: 3*PORTS]),
    .cmd_column    (outputs_written[19*PORTS+10 +: 4]),
    .cmd_edge      (outputs_written[19*PORTS+14 +: 2]),
    .cmd_address   (outputs_written[19*PORTS+16 +: 6]),
    .cmd_shift     (outputs_written[19*PORTS+22 +: 6]),
    .cmd_first     (outputs_written[19*PORTS+28])
  );

  window_control_mutant #(
    .PORTS (PORTS)
  ) u_mutant (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush_request (flush_request),
    .first_taken   (first_taken),
    .next_position (next_position),
    .beats_written (beats_written),
    .payload_empty (payload_empty),
    .commit_now    (commit_mutant),
    .commit_window (window_mutant),
    .fetch         (fetch_mutant),
    .fetch_slot    (outputs_mutant[3*PORTS-1:0]),
    .shift_now     (outputs_mutant[3*PORTS]),
    .shift         (outputs_mutant[3*PORTS+1]),
    .enter_bank    (outputs_mutant[3*PORTS+2 +: 3]),
    .window_empty  (outputs_mutant[3*PORTS+5]),
    .read_ahead    (outputs_mutant[3*PORTS+6 +: 4]),
    .cmd_valid     (outputs_mutant[3*PORTS+10 +: PORTS]),
    .cmd_bank      (outputs_mutant[4*PORTS+10 +: 3*PORTS]),
    .cmd_row       (outputs_mutant[7*PORTS+10 +: 5*PORTS]),
    .cmd_c2v       (outputs_mutant[12*PORTS+10 +: PORTS]),
    .cmd_merge     (outputs_mutant[13*PORTS+10 +: PORTS]),
    .cmd_decide    (outputs_mutant[14*PORTS+10 +: PORTS]),
    .cmd_payload   (outputs_mutant[15*PORTS+10 +: PORTS]),
    .cmd_buffer    (outputs_mutant[16*PORTS+10 +: 3*PORTS]),
    .cmd_column    (outputs_mutant[19*PORTS+10 +: 4]),
    .cmd_edge      (outputs_mutant[19*PORTS+14 +: 2]),
    .cmd_address   (outputs_mutant[19*PORTS+16 +: 6]),
    .cmd_shift     (outputs_mutant[19*PORTS+22 +: 6]),
    .cmd_first     (outputs_mutant[19*PORTS+28])
  );

  wire [3*PORTS-1:0] fetch_slot = outputs_written[3*PORTS-1:0];
  wire               shift_now  = outputs_written[3*PORTS];
  wire [PORTS-1:0]   cmd_valid  = outputs_written[3*PORTS+10 +: PORTS];
  wire [3:0]         cmd_column = outputs_written[19*PORTS+10 +: 4];
  wire [1:0]         cmd_edge   = outputs_written[19*PORTS+14 +: 2];
  wire               cmd_first  = outputs_written[19*PORTS+28];

  // commit handshake and active set, as in table_store
  reg        local_reset_n;
  reg        ack_written;
  reg        ack_mutant;
  reg [13:0] active_written;
  reg [13:0] active_mutant;

  assign commit_written = request & ~ack_written & window_written & local_reset_n;
  assign commit_mutant  = request & ~ack_mutant & window_mutant & local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= reset_n;
    if (!local_reset_n) begin
      ack_written    <= 1'b0;
      active_written <= DEFAULT_SET;
    end else if (commit_written) begin
      ack_written    <= 1'b1;
      active_written <= staging;
    end else if (!request) begin
      ack_written <= 1'b0;
    end
    if (!local_reset_n) begin
      ack_mutant    <= 1'b0;
      active_mutant <= DEFAULT_SET;
    end else if (commit_mutant) begin
      ack_mutant    <= 1'b1;
      active_mutant <= staging;
    end else if (!request) begin
      ack_mutant <= 1'b0;
    end
  end

  // fetch registers and the ports' table copies
  reg [2*PORTS-1:0] fetched_written = 0;
  reg [2*PORTS-1:0] fetched_mutant  = 0;
  reg [6*PORTS-1:0] copies_written  = 0;
  reg [6*PORTS-1:0] copies_mutant   = 0;
  reg [3*PORTS-1:0] first_edge0     = 0;
  reg [4*PORTS-1:0] first_edge2     = 0;
  integer p;
  always @(posedge clk) begin
    for (p = 0; p < PORTS; p = p + 1) begin
      if (cycles < 2'd2) begin
        fetched_written[2*p +: 2] <= 2'd0;
        fetched_mutant[2*p +: 2]  <= 2'd0;
      end else begin
        if (fetch_written) begin
          fetched_written[2*p +: 2] <= active_written[2*fetch_slot[3*p +: 3] +: 2];
        end
        if (fetch_mutant) begin
          fetched_mutant[2*p +: 2] <= active_mutant[2*outputs_mutant[3*p +: 3] +: 2];
        end
      end

      // magnitude and channel tables at stages 2 and 3 of edge 0, thresholds at stage 4
      // of edge 2, all in column 0
      if (first_edge0[3*p + 1]) begin
        copies_written[6*p +: 2] <= fetched_written[2*p +: 2];
        copies_mutant[6*p +: 2]  <= fetched_mutant[2*p +: 2];
      end
      if (first_edge0[3*p + 2]) begin
        copies_written[6*p + 2 +: 2] <= fetched_written[2*p +: 2];
        copies_mutant[6*p + 2 +: 2]  <= fetched_mutant[2*p +: 2];
      end
      if (first_edge2[4*p + 3]) begin
        copies_written[6*p + 4 +: 2] <= fetched_written[2*p +: 2];
        copies_mutant[6*p + 4 +: 2]  <= fetched_mutant[2*p +: 2];
      end

      // the valid pipe of node_port is cleared by the decoder reset
      if (!reset_n) begin
        first_edge0[3*p +: 3] <= 3'd0;
        first_edge2[4*p +: 4] <= 4'd0;
      end else begin
        first_edge0[3*p +: 3] <= {first_edge0[3*p +: 2],
                                  cmd_valid[p] & cmd_first & (cmd_edge == 2'd0)};
        first_edge2[4*p +: 4] <= {first_edge2[4*p +: 3],
                                  cmd_valid[p] & cmd_first & (cmd_edge == 2'd2)};
      end
    end
  end

  // An hresetn can drop the request after one copy has loaded the staging set and before the
  // other has. The two sets then differ, as the interface allows, and the data checks stop.
  reg cut = 1'b0;
  always @(posedge clk) begin
    if (!request & (ack_written != ack_mutant)) begin
      cut <= 1'b1;
    end
  end

  wire differ = window_mutant & ~window_written;

  // Registers without a reset hold arbitrary values until the second cycle.
  reg [1:0]  cycles = 2'd0;
  reg        request_q;
  reg [13:0] staging_q;
  reg        differ_q;
  reg        differ_qq;
  reg        window_written_q;
  reg        reset_q;
  always @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
    request_q        <= request;
    staging_q        <= staging;
    differ_q         <= differ;
    differ_qq        <= differ_q;
    window_written_q <= window_written;
    reset_q          <= reset_n;
  end

  // the AHB side holds staging while its request is up
  always @(*) begin
    if (cycles == 2'd0) begin
      assume (!reset_n);
    end
    if (request_q & request) begin
      assume (staging == staging_q);
    end
  end

  // both copies
  always @(*) begin
    if (cycles >= 2'd2) begin
      if (!TABLES_ONLY) begin
        assert (outputs_mutant == outputs_written);
      end
      if (!cut) begin
        assert (copies_mutant == copies_written);
      end
    end
  end

  // mutant 91: the window opens up to two cycles early, closes with the RTL's, and nothing
  // reads the active set while a commit may differ
  generate
    if ((MUTANT == 91) && !TABLES_ONLY) begin : g_last_loaded
      always @(*) begin
        if (cycles >= 2'd2) begin
          assert (fetch_mutant == fetch_written);
          assert (!window_written | window_mutant);
          assert (!(differ & differ_q & differ_qq));
          if (window_written_q & !window_written) begin
            assert (!window_mutant);
          end
          if (reset_q & (differ | differ_q)) begin
            assert (!fetch_written & !shift_now);
          end
          if (!cut & ((active_mutant != active_written) | (ack_mutant != ack_written))) begin
            assert (differ_q);
          end
          if (fetched_mutant != fetched_written) begin
            assert (cut);
          end
        end
      end
    end
  endgenerate

  // mutant 92: the fetch moves within column 2 of a group that is not the last, and the
  // window stays closed from the RTL's fetch to the mutant's
  reg [1:0] closed_q;
  always @(posedge clk) begin
    closed_q <= {closed_q[0], ~window_written};
  end

  generate
    if ((MUTANT == 92) && !TABLES_ONLY) begin : g_fetch_point
      always @(*) begin
        if (cycles >= 2'd2) begin
          assert (window_mutant == window_written);
          assert (active_mutant == active_written);
          if (fetch_mutant != fetch_written) begin
            assert (cmd_column == 4'd2);
            assert (!window_written & (&closed_q));
          end
        end
      end
    end
  endgenerate

  // passes with one slot group and passes whose first edge stalls (PORTS = 1)
  reg [1:0] pass_fetches = 2'd0;
  reg       first_stalled = 1'b0;
  reg       shift_q = 1'b0;
  always @(posedge clk) begin
    shift_q <= shift_now;
    if (shift_now) begin
      pass_fetches <= 2'd0;
    end else if (fetch_written & (pass_fetches != 2'd3)) begin
      pass_fetches <= pass_fetches + 2'd1;
    end
    if (shift_q) begin
      first_stalled <= ~cmd_valid[0];
    end
  end

  always @(*) begin
    if (MUTANT == 91) begin
      cover ((cycles >= 2'd2) & differ & differ_q);
      cover ((cycles >= 2'd2) & differ_q & !differ_qq & window_written);
      cover ((cycles >= 2'd2) & differ & (pass_fetches == 2'd1) & !first_stalled);
      cover ((cycles >= 2'd2) & differ & (pass_fetches == 2'd1) & first_stalled);
      cover ((cycles >= 2'd2) & !cut & (active_mutant != active_written));
    end else begin
      cover ((cycles >= 2'd2) & fetch_mutant & !fetch_written);
      cover ((cycles >= 2'd2) & (fetched_mutant != fetched_written));
    end
  end

endmodule
