module ingress (
  input              clk,
  input              reset,
  input              scan_en,

  input              in_valid,
  output reg         in_ready,
  input      [127:0] in_data,
  input      [1:0]   in_stream,
  input      [2:0]   in_block,
  input      [6:0]   in_row,

  input      [3:0]   active,
  output             row0_request,
  output     [1:0]   row0_stream,
  output     [2:0]   row0_block,
  output     [10:0]  row0_extension,
  input              row0_done,
  input      [1:0]   row0_action,

  output reg [3:0]   arriving,
  output             arrival_done,
  output     [1:0]   arrival_stream,

  output reg         write_valid,
  output reg [2:0]   write_bank,
  output reg [7:0]   write_addr,
  output reg [127:0] write_data,

  output     [63:0]  discards,
  output     [63:0]  errors
);

  localparam [1:0] ACTION_ACCEPT    = 2'd0;
  localparam [1:0] ACTION_DISABLED  = 2'd1;
  localparam [1:0] ACTION_DUPLICATE = 2'd2;
  localparam signed [10:0] EXTENSION      = 11'sd384;
  localparam signed [10:0] EXTENSION_LEAST = -11'sd504;

  reg          held_valid;
  reg  [127:0] held_data;
  reg  [1:0]   held_stream;
  reg  [2:0]   held_block;
  reg  [6:0]   held_row;
  reg  [10:0]  held_extension;
  reg  signed [10:0] port_extension;

  reg  [6:0]   expected_row [0:3];
  reg  [2:0]   arrival_block [0:3];
  reg  [15:0]  discard_count [0:3];
  reg  [15:0]  error_count [0:3];
  reg          discard_event;
  reg          error_event;
  reg  [1:0]   event_stream;

  wire         held_clk;
  wire         write_clk;
  wire         write_next;
  wire         accept;
  wire         consume;
  wire         held_valid_next;
  wire         next_row_nonzero;
  wire         held_row0;
  wire         stream_arriving;
  wire         stream_active;
  wire         accept_row0;
  wire         disabled_row0;
  wire         duplicate_row0;
  wire         abort_row0;
  wire         continuing;
  wire         continue_good;
  wire         continue_inactive;
  wire         continue_bad;
  wire         count_discard;
  wire         count_error;
  wire         last_word;
  integer      s;

  // holding register
  assign accept = in_valid && in_ready;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  // the beat register sits behind a clock gate to keep in_valid off its 140 enables
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_data <= in_data;
    held_stream <= in_stream;
    held_block <= in_block;
    held_row <= in_row;
    held_extension <= port_extension;
  end

  // a first beat's window runs EXTENSION cycles past PERIOD, less every cycle that in_valid stayed high before
  // the beat was taken. The source keeps in_valid high while it has blocks ready, so those cycles cover the
  // beat's wait at the port, and a window then ends in step with its source, however late its beat was taken.
  always @(posedge clk) begin
    if (reset || !in_valid) begin
      port_extension <= EXTENSION;
    end else if (port_extension != EXTENSION_LEAST) begin
      port_extension <= port_extension - 11'sd1;
    end
  end

  assign row0_extension = held_extension;

  // a beat other than row 0 always leaves the holding register in one cycle, so ready can stay high behind it
  assign held_valid_next = accept || (held_valid && !consume);
  assign next_row_nonzero = accept ? (in_row != 7'd0) : (held_row != 7'd0);

  always @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !held_valid_next || next_row_nonzero;
    end
  end

  // beat classification
  assign held_row0 = held_row == 7'd0;
  assign stream_arriving = arriving[held_stream];
  assign stream_active = active[held_stream];

  assign row0_request = held_valid && held_row0 && !stream_arriving;
  assign row0_stream = held_stream;
  assign row0_block = held_block;
  assign consume = held_valid && (!row0_request || row0_done);

  assign accept_row0 = row0_request && row0_done && row0_action == ACTION_ACCEPT;
  assign disabled_row0 = row0_request && row0_done && row0_action == ACTION_DISABLED;
  assign duplicate_row0 = row0_request && row0_done && row0_action == ACTION_DUPLICATE;
  assign abort_row0 = held_valid && held_row0 && stream_arriving;

  assign continuing = held_valid && !held_row0;
  assign continue_inactive = continuing && !stream_active;
  assign continue_good = continuing && stream_active && stream_arriving
                         && held_row == expected_row[held_stream]
                         && held_block == arrival_block[held_stream];
  assign continue_bad = continuing && stream_active && !continue_good;

  assign count_discard = disabled_row0 || continue_inactive;
  assign count_error = duplicate_row0 || abort_row0 || continue_bad;

  // arrival tracking
  assign last_word = held_row == 7'd127;
  assign arrival_done = continue_good && last_word;
  assign arrival_stream = held_stream;

  always @(posedge clk) begin
    if (reset) begin
      arriving <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        expected_row[s] <= 7'd0;
        arrival_block[s] <= 3'd0;
      end
    end else begin
      if (accept_row0) begin
        arriving[held_stream] <= 1'b1;
        expected_row[held_stream] <= 7'd1;
        arrival_block[held_stream] <= held_block;
      end
      if (continue_good) begin
        expected_row[held_stream] <= held_row + 7'd1;
        if (last_word) begin
          arriving[held_stream] <= 1'b0;
        end
      end
      if (abort_row0 || continue_bad) begin
        arriving[held_stream] <= 1'b0;
      end
    end
  end

  // syndrome write a cycle later, spare bits and the two rows past 509 written as zero
  assign write_next = accept_row0 || continue_good;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_next;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_bank <= {held_stream, held_block[0]};
    write_addr <= {held_block[1], held_row};
    write_data[31:0] <= {2'b00, held_data[29:0]};
    write_data[63:32] <= {2'b00, held_data[61:32]};
    write_data[95:64] <= last_word ? 32'd0 : {2'b00, held_data[93:64]};
    write_data[127:96] <= last_word ? 32'd0 : {2'b00, held_data[125:96]};
  end

  // saturating counters, counted a cycle after the beat
  always @(posedge clk) begin
    if (reset) begin
      discard_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      discard_event <= count_discard;
      error_event <= count_error;
    end
  end

  always @(posedge clk) begin
    event_stream <= held_stream;
  end

  always @(posedge clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        discard_count[s] <= 16'd0;
        error_count[s] <= 16'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (discard_event && event_stream == s[1:0] && discard_count[s] != 16'hffff) begin
          discard_count[s] <= discard_count[s] + 16'd1;
        end
        if (error_event && event_stream == s[1:0] && error_count[s] != 16'hffff) begin
          error_count[s] <= error_count[s] + 16'd1;
        end
      end
    end
  end

  assign discards = {discard_count[3], discard_count[2], discard_count[1], discard_count[0]};
  assign errors = {error_count[3], error_count[2], error_count[1], error_count[0]};

endmodule
