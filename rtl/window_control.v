// Pass sequencer and slot pointer. Each slot keeps its position's flags, bank and LLR
// buffer; a shift moves them one slot on. A pass issues, in lockstep for all ports, the
// three edge reads of every column of every occupied slot group, oldest group first, and
// ends nine cycles after its last issue, when the last write and merge are done. The
// first read of a pass is issued in the shift cycle itself, from the flags as they will
// be after the shift, so that a pass and its shift take 270 / PORTS + 9 cycles.
module window_control #(
  parameter PORTS = 1
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire               flush_request,
  // LLR writer
  input  wire               first_taken,
  input  wire [6:0]         next_position,
  input  wire [3:0]         beats_written,
  // decision buffer
  input  wire               payload_empty,
  // table store
  input  wire               commit_now,
  output wire               commit_window,
  output reg                fetch,
  output reg  [3*PORTS-1:0] fetch_slot,
  // window shift: shift_now in the shift cycle, shift a cycle later
  output wire               shift_now,
  output reg                shift,
  output reg  [2:0]         enter_bank,
  output wire               window_empty,
  // last cycle of a pass
  output wire               pass_done,
  // LLR macros that the ports read two cycles from now
  output reg  [3:0]         read_ahead,
  // read command at stage 0
  output reg  [PORTS-1:0]   cmd_valid,
  output reg  [3*PORTS-1:0] cmd_bank,
  output reg  [5*PORTS-1:0] cmd_row,
  output reg  [PORTS-1:0]   cmd_c2v,
  output reg  [PORTS-1:0]   cmd_merge,
  output reg  [PORTS-1:0]   cmd_decide,
  output reg  [PORTS-1:0]   cmd_payload,
  output reg  [3*PORTS-1:0] cmd_buffer,
  output reg  [3:0]         cmd_column,
  output reg  [1:0]         cmd_edge,
  output reg  [5:0]         cmd_address,
  output reg  [5:0]         cmd_shift,
  output reg                cmd_first,
  // row of the next read command, a cycle ahead
  output wire [5*PORTS-1:0] cmd_row_next
);

  localparam integer GROUPS     = 6 / PORTS;
  localparam [2:0]   LAST_GROUP = (PORTS == 2) ? 3'd2 : 3'd5;

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] READ  = 2'd1;
  localparam [1:0] DRAIN = 2'd2;

  // circulant shift s(k, j) of the code
  function automatic [5:0] circulant_shift;
    input [1:0] k;
    input [3:0] j;
    begin
      case ({k, j})
      {2'd0, 4'd0}: circulant_shift = 6'd44;
      {2'd0, 4'd1}: circulant_shift = 6'd45;
      {2'd0, 4'd2}: circulant_shift = 6'd3;
      {2'd0, 4'd3}: circulant_shift = 6'd3;
      {2'd0, 4'd4}: circulant_shift = 6'd60;
      {2'd0, 4'd5}: circulant_shift = 6'd41;
      {2'd0, 4'd6}: circulant_shift = 6'd38;
      {2'd0, 4'd7}: circulant_shift = 6'd57;
      {2'd0, 4'd8}: circulant_shift = 6'd41;
      {2'd0, 4'd9}: circulant_shift = 6'd15;
      {2'd0, 4'd10}: circulant_shift = 6'd63;
      {2'd0, 4'd11}: circulant_shift = 6'd59;
      {2'd0, 4'd12}: circulant_shift = 6'd21;
      {2'd0, 4'd13}: circulant_shift = 6'd19;
      {2'd0, 4'd14}: circulant_shift = 6'd26;
      {2'd1, 4'd0}: circulant_shift = 6'd55;
      {2'd1, 4'd1}: circulant_shift = 6'd43;
      {2'd1, 4'd2}: circulant_shift = 6'd58;
      {2'd1, 4'd3}: circulant_shift = 6'd29;
      {2'd1, 4'd4}: circulant_shift = 6'd8;
      {2'd1, 4'd5}: circulant_shift = 6'd51;
      {2'd1, 4'd6}: circulant_shift = 6'd4;
      {2'd1, 4'd7}: circulant_shift = 6'd25;
      {2'd1, 4'd8}: circulant_shift = 6'd22;
      {2'd1, 4'd9}: circulant_shift = 6'd5;
      {2'd1, 4'd10}: circulant_shift = 6'd6;
      {2'd1, 4'd11}: circulant_shift = 6'd57;
      {2'd1, 4'd12}: circulant_shift = 6'd24;
      {2'd1, 4'd13}: circulant_shift = 6'd61;
      {2'd1, 4'd14}: circulant_shift = 6'd2;
      {2'd2, 4'd0}: circulant_shift = 6'd16;
      {2'd2, 4'd1}: circulant_shift = 6'd27;
      {2'd2, 4'd2}: circulant_shift = 6'd17;
      {2'd2, 4'd3}: circulant_shift = 6'd20;
      {2'd2, 4'd4}: circulant_shift = 6'd23;
      {2'd2, 4'd5}: circulant_shift = 6'd49;
      {2'd2, 4'd6}: circulant_shift = 6'd34;
      {2'd2, 4'd7}: circulant_shift = 6'd54;
      {2'd2, 4'd8}: circulant_shift = 6'd53;
      {2'd2, 4'd9}: circulant_shift = 6'd10;
      {2'd2, 4'd10}: circulant_shift = 6'd49;
      {2'd2, 4'd11}: circulant_shift = 6'd39;
      {2'd2, 4'd12}: circulant_shift = 6'd23;
      {2'd2, 4'd13}: circulant_shift = 6'd44;
      {2'd2, 4'd14}: circulant_shift = 6'd22;
      default: circulant_shift = 6'd0;
      endcase
    end
  endfunction

  // slot of a port in a group
  function automatic [2:0] slot_of;
    input [2:0] port;
    input [2:0] group;
    begin
      if (PORTS == 2) begin
        slot_of = 3'd4 - {group[1:0], 1'b0} + port;
      end else begin
        slot_of = 3'd5 - group;
      end
    end
  endfunction

  // slot flags, slot 0 newest
  reg [5:0]  occupied;
  reg [5:0]  first;
  reg [5:0]  second;
  reg [5:0]  data;
  reg [17:0] bank;
  reg [17:0] buffer;
  reg        newest_t2;

  wire flush;
  sync_cell u_sync_flush (
    .clk (clk),
    .d   (flush_request),
    .q   (flush)
  );

  reg [1:0] state;
  reg [2:0] group;
  reg [3:0] column;
  reg [1:0] column_mod3;
  reg [1:0] edge_index;
  reg [3:0] drain_count;
  reg       last_fetched;

  wire idle_window = ~|occupied;
  assign commit_window = (state == IDLE) | last_fetched;
  assign pass_done     = (state == DRAIN) & (drain_count == 4'd1);

  // The status bit crosses to hclk, so it leaves from a register: the NOR of the slot flags
  // can glitch while a shift moves them.
  reg empty_status;
  always @(posedge clk) begin
    if (!reset_n) begin
      empty_status <= 1'b1;
    end else begin
      empty_status <= idle_window;
    end
  end
  assign window_empty = empty_status;

  // shift decision
  assign shift_now = (state == IDLE) & payload_empty & ~commit_now
                   & (first_taken | (flush & newest_t2 & ~idle_window));

  // flags after a shift, from registers and the writer's position only
  wire [6:0]  entering      = next_position;
  wire [5:0]  occupied_next = {occupied[4:0], first_taken};
  wire [5:0]  first_next    = {first[4:0], entering[3]};
  wire [5:0]  second_next   = {second[4:0], entering[4]};
  wire [5:0]  data_next     = {data[4:0], ~entering[5]};
  wire [17:0] bank_next     = {bank[14:0], bank[17:15]};
  wire [17:0] buffer_next   = {buffer[14:0], entering[2:0]};

  // occupied groups, now and after a shift
  reg [GROUPS-1:0] group_occupied;
  reg [GROUPS-1:0] group_occupied_next;
  integer g;
  integer p;
  integer g_first;
  integer g_next;
  integer p_fetch;
  always @(*) begin
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_occupied[g]      = 1'b0;
      group_occupied_next[g] = 1'b0;
      for (p = 0; p < PORTS; p = p + 1) begin
        group_occupied[g]      = group_occupied[g] | occupied[slot_of(p[2:0], g[2:0])];
        group_occupied_next[g] = group_occupied_next[g] | occupied_next[slot_of(p[2:0], g[2:0])];
      end
    end
  end

  // first occupied group of the next pass, and the group after the current one
  reg [2:0] first_group;
  reg       any_group;
  reg [2:0] next_group;
  reg       more_groups;
  always @(*) begin
    first_group = 3'd0;
    any_group   = 1'b0;
    for (g_first = GROUPS - 1; g_first >= 0; g_first = g_first - 1) begin
      if (group_occupied_next[g_first]) begin
        first_group = g_first[2:0];
        any_group   = 1'b1;
      end
    end
    next_group  = 3'd0;
    more_groups = 1'b0;
    for (g_next = GROUPS - 1; g_next >= 0; g_next = g_next - 1) begin
      if (group_occupied[g_next] && (g_next[2:0] > group)) begin
        next_group  = g_next[2:0];
        more_groups = 1'b1;
      end
    end
  end

  // slot 0 streams: a column must be in the LLR memory before its first edge is read
  wire [3:0] slot0_beats = first_taken ? 4'd15 : beats_written;
  wire       running     = (state == READ);
  wire       stall       = (edge_index == 2'd0) & (group == LAST_GROUP) & occupied[0]
                         & (slot0_beats <= column);
  wire       stall_first = (first_group == LAST_GROUP) & first_taken & (beats_written == 4'd0);
  wire       issue_run   = running & ~stall;
  wire       start_pass  = shift_now & any_group;
  wire       issue_first = start_pass & ~stall_first;
  wire       last_column = (column == 4'd14) & (edge_index == 2'd2);
  wire       fetch_point = issue_run & (column == 4'd2) & (edge_index == 2'd0);

  // The last group's tables were fetched before the group began, so a commit may load once
  // its column 0 has issued. Slot 0 can stall on a paused source from column 1 on.
  wire       last_loaded = issue_run & ~more_groups & (column == 4'd0) & (edge_index == 2'd2);

  // sequencer
  always @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      group        <= 3'd0;
      column       <= 4'd0;
      column_mod3  <= 2'd0;
      edge_index   <= 2'd0;
      drain_count  <= 4'd0;
      last_fetched <= 1'b0;
    end else begin
      if (shift_now) begin
        last_fetched <= 1'b0;
      end else if (last_loaded) begin
        last_fetched <= 1'b1;
      end

      if (start_pass) begin
        state       <= READ;
        group       <= first_group;
        column      <= 4'd0;
        column_mod3 <= 2'd0;
        edge_index  <= issue_first ? 2'd1 : 2'd0;
      end else if (issue_run) begin
        if (edge_index != 2'd2) begin
          edge_index <= edge_index + 2'd1;
        end else if (!last_column) begin
          edge_index  <= 2'd0;
          column      <= column + 4'd1;
          column_mod3 <= (column_mod3 == 2'd2) ? 2'd0 : column_mod3 + 2'd1;
        end else if (more_groups) begin
          group       <= next_group;
          edge_index  <= 2'd0;
          column      <= 4'd0;
          column_mod3 <= 2'd0;
        end else begin
          state       <= DRAIN;
          drain_count <= 4'd9;
        end
      end else if (state == DRAIN) begin
        drain_count <= drain_count - 4'd1;
        if (drain_count == 4'd1) begin
          state <= IDLE;
        end
      end
    end
  end

  // slot flags
  always @(posedge clk) begin
    if (!reset_n) begin
      occupied  <= 6'd0;
      first     <= 6'd0;
      second    <= 6'd0;
      data      <= 6'd0;
      bank      <= {3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd0};
      buffer    <= 18'd0;
      newest_t2 <= 1'b0;
    end else if (shift_now) begin
      occupied <= occupied_next;
      first    <= first_next;
      second   <= second_next;
      data     <= data_next;
      bank     <= bank_next;
      buffer   <= buffer_next;
      if (first_taken) begin
        newest_t2 <= entering[6];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      shift <= 1'b0;
      fetch <= 1'b0;
    end else begin
      shift <= shift_now;
      fetch <= start_pass | (fetch_point & more_groups);
    end
    enter_bank <= bank[17:15];
  end

  // A port at edge 1 always issues edge 2 in the next cycle, which reads its slot's LLR
  // macro in the cycle after that.
  integer p_read;
  always @(*) begin
    read_ahead = 4'd0;
    for (p_read = 0; p_read < PORTS; p_read = p_read + 1) begin
      if (running && (edge_index == 2'd1) && occupied[slot_of(p_read[2:0], group)]) begin
        read_ahead = read_ahead | (4'b0001 << buffer[3*slot_of(p_read[2:0], group) +: 2]);
      end
    end
  end

  // slots of the group whose tables are fetched next
  always @(posedge clk) begin
    for (p_fetch = 0; p_fetch < PORTS; p_fetch = p_fetch + 1) begin
      fetch_slot[3*p_fetch +: 3] <= slot_of(p_fetch[2:0], shift_now ? first_group : next_group);
    end
  end

  // Commands are built twice, from the running pointer and current flags, and as the
  // first read of a pass from the flags after the shift, so that shift_now only selects
  // between them.
  wire [2:0] mod_sum         = {1'b0, column_mod3} + {1'b0, edge_index};
  wire [1:0] row_in_position = (mod_sum >= 3'd3) ? mod_sum[1:0] + 2'd1 : mod_sum[1:0];

  always @(posedge clk) begin
    cmd_column  <= shift_now ? 4'd0 : column;
    cmd_edge    <= shift_now ? 2'd0 : edge_index;
    cmd_address <= shift_now ? 6'd0
                             : {1'b0, column, 1'b0} + {2'd0, column} + {4'd0, edge_index};
    cmd_shift   <= shift_now ? circulant_shift(2'd0, 4'd0) : circulant_shift(edge_index, column);
    cmd_first   <= shift_now | (column == 4'd0);
  end

  genvar port;
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_port
      // running read
      wire [2:0] slot          = slot_of((port == 1) ? 3'd1 : 3'd0, group);
      wire       row_exists    = slot >= {1'b0, edge_index};
      wire [2:0] row_slot      = row_exists ? slot - {1'b0, edge_index} : 3'd0;
      wire [2:0] row_bank      = bank[3*row_slot +: 3];
      wire       occupied_slot = occupied[slot];
      wire       oldest        = (slot == 3'd5);
      wire       crosses_frame = ~row_exists
                               | ~occupied[row_slot]
                               | ((edge_index != 2'd0) & first[row_slot])
                               | ((edge_index == 2'd2) & second[row_slot]);

      // first read of a pass: column 0, edge 0, so the row is the slot's own row 0
      wire [2:0] slot_first     = slot_of((port == 1) ? 3'd1 : 3'd0, first_group);
      wire [2:0] bank_first     = bank_next[3*slot_first +: 3];
      wire       occupied_first = occupied_next[slot_first];
      wire       oldest_first   = (slot_first == 3'd5);

      // The check state decodes the next row a cycle ahead, so that its old copy is
      // selected from registers in the command's own cycle.
      wire [4:0] row_next = shift_now ? {1'b0, bank_first, 1'b0} + {2'd0, bank_first}
                                      : {1'b0, row_bank, 1'b0} + {2'd0, row_bank}
                                        + {3'd0, row_in_position};
      assign cmd_row_next[5*port +: 5] = row_next;

      always @(posedge clk) begin
        cmd_row[5*port +: 5] <= row_next;
        if (shift_now) begin
          cmd_bank[3*port +: 3]   <= bank_first;
          cmd_buffer[3*port +: 3] <= buffer_next[3*slot_first +: 3];
          cmd_c2v[port]           <= (slot_first != 3'd0) & occupied_first;
          cmd_payload[port]       <= oldest_first & data_next[5];
        end else begin
          cmd_bank[3*port +: 3]   <= bank[3*slot +: 3];
          cmd_buffer[3*port +: 3] <= buffer[3*slot +: 3];
          cmd_c2v[port]           <= (slot != {1'b0, edge_index}) & ~crosses_frame;
          cmd_payload[port]       <= oldest & data[5] & (column < 4'd12);
        end
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          cmd_valid[port]  <= 1'b0;
          cmd_merge[port]  <= 1'b0;
          cmd_decide[port] <= 1'b0;
        end else begin
          cmd_valid[port]  <= (issue_run & occupied_slot) | (issue_first & occupied_first);
          cmd_merge[port]  <= (issue_run & occupied_slot & ~crosses_frame)
                            | (issue_first & occupied_first);
          cmd_decide[port] <= issue_run & occupied_slot & oldest & (edge_index != 2'd0)
                            & ~crosses_frame;
        end
      end
    end
  endgenerate

endmodule
