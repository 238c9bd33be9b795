module result_rule (
  input      [16:0]  meta,
  input      [119:0] data,
  input      [7:0]   decoder_count,
  input      [3:0]   decoder_failure,
  input      [119:0] decoder_positions,

  output reg [7:0]   flip_count,
  output reg [11:0]  half,
  output reg [107:0] value,
  output reg [11:0]  update,
  output reg [3:0]   targets,
  output reg [3:0]   flips,
  output reg [2:0]   failures,
  output reg         writeback,
  output reg [119:0] writeback_data
);

  localparam LANE = 30;

  reg  [1:0]   lane_count;
  reg  [9:0]   position;
  reg          lane_masked;
  reg          lane_corrected;
  reg          lane_accepted;
  reg          any_row;
  reg          any_column;
  reg  [2:0]   position_valid;
  reg  [2:0]   position_row;
  reg  [9:0]   position_offset;

  integer      l;
  integer      i;

  // discard rule, flips, crossing updates and the write-back word
  always @(*) begin
    flip_count = 8'd0;
    half = 12'd0;
    value = 108'd0;
    update = 12'd0;
    targets = 4'd0;
    flips = 4'd0;
    failures = 3'd0;
    writeback = 1'b0;
    writeback_data = data;
    for (l = 0; l < 4; l = l + 1) begin
      lane_count = decoder_count[2*l +: 2];
      lane_masked = meta[12:6] == 7'd127 && l >= 2;
      any_row = 1'b0;
      any_column = 1'b0;
      for (i = 0; i < 3; i = i + 1) begin
        position = decoder_positions[30*l + 10*i +: 10];
        position_valid[i] = lane_count > i[1:0];
        position_row[i] = position >= 10'd510;
        any_row = any_row || (position_valid[i] && position_row[i]);
        any_column = any_column || (position_valid[i] && !position_row[i]);
      end
      lane_corrected = !lane_masked && !decoder_failure[l] && lane_count != 2'd0;
      lane_accepted = lane_corrected && !(any_row && !meta[16]) && !(any_column && !meta[15]);
      if (lane_accepted) begin
        flip_count[2*l +: 2] = lane_count;
        flips = flips + {2'd0, lane_count};
        writeback = 1'b1;
        writeback_data[LANE*l +: LANE] = {LANE{1'b0}};
      end
      if (!lane_masked && decoder_failure[l] && meta[13]) begin
        failures = failures + 3'd1;
      end
      for (i = 0; i < 3; i = i + 1) begin
        position = decoder_positions[30*l + 10*i +: 10];
        position_offset = position - 10'd510;
        half[3*l + i] = position_row[i];
        value[9*(3*l + i) +: 9] = position_row[i] ? position_offset[8:0] : position[8:0];
        update[3*l + i] = lane_accepted && position_valid[i] && (position_row[i] || meta[14]);
        if (update[3*l + i]) begin
          if (position_row[i]) begin
            targets[meta[4:3] + 2'd1] = 1'b1;
          end else begin
            targets[meta[4:3] + 2'd3] = 1'b1;
          end
        end
      end
    end
  end

endmodule
