module lane_buffer #(
  parameter DECODERS = 6
) (
  input                        pipe_clk,
  input                        reset,

  input      [239:0]           lane_word,
  input      [1:0]             issue_position,
  output     [30*DECODERS-1:0] decoder_syndrome,

  input      [2*DECODERS-1:0]  decoder_count,
  input      [DECODERS-1:0]    decoder_failure,
  input      [30*DECODERS-1:0] decoder_positions,

  output     [15:0]            word_count,
  output     [7:0]             word_failure,
  output     [239:0]           word_positions
);

  localparam LANE = 30;
  localparam RESULT = 33;
  localparam FRAME = 4 / (DECODERS - 4);
  localparam WAITING = 8 - DECODERS;
  // cycles from the decoder inputs to their results
  localparam LATENCY = 8;

  // lanes of a frame in order: both words of position 0, then one word a position. Lane i of a
  // position is lane i mod 4 of word i / 4, and g below counts lanes from the start of the frame.
  function integer first_lane;
    input integer position;
    begin
      first_lane = position == 0 ? 0 : 4 * position + 4;
    end
  endfunction

  // decoder d takes lane g = DECODERS x position + d: a waiting lane of the position before, else a new one
  function integer decoder_source;
    input integer position;
    input integer decoder;
    integer g;
    begin
      g = DECODERS * position + decoder;
      decoder_source = g < first_lane(position) ? 8 + decoder : g - first_lane(position);
    end
  endfunction

  // waiting lane w goes to decoder w at the next position
  function integer waiting_source;
    input integer position;
    input integer entry;
    integer g;
    begin
      g = DECODERS * (position + 1) + entry;
      waiting_source = g - first_lane(position) < (position == 0 ? 8 : 4) ? g - first_lane(position) : -1;
    end
  endfunction

  function integer lane_decoder;
    input integer position;
    input integer index;
    begin
      lane_decoder = (first_lane(position) + index) % DECODERS;
    end
  endfunction

  function lane_late;
    input integer position;
    input integer index;
    begin
      lane_late = (first_lane(position) + index) / DECODERS != position;
    end
  endfunction

  // frame position at which the words issued, at the decoder outputs and at the result
  reg  [1:0]                 position_delay [1:LATENCY];
  reg  [1:0]                 result_position;
  wire [1:0]                 output_position;
  reg  [LANE*WAITING-1:0]    waiting;
  reg  [LANE*DECODERS-1:0]   syndrome;

  wire [LANE*(8+WAITING)-1:0] sources;
  wire [RESULT*DECODERS-1:0]  decoded;

  integer k;

  always @(posedge pipe_clk) begin
    if (reset) begin
      for (k = 1; k <= LATENCY; k = k + 1) begin
        position_delay[k] <= 2'd0;
      end
      result_position <= 2'd0;
    end else begin
      position_delay[1] <= issue_position;
      for (k = 2; k <= LATENCY; k = k + 1) begin
        position_delay[k] <= position_delay[k-1];
      end
      result_position <= output_position;
    end
  end

  // the early lanes of a word leave the decoders one cycle before its late ones
  assign output_position = position_delay[LATENCY];

  assign sources = {waiting, lane_word};
  assign decoder_syndrome = syndrome;

  genvar gd;
  genvar gw;
  genvar gi;
  generate
    for (gd = 0; gd < DECODERS; gd = gd + 1) begin : gen_decoder
      reg [LANE-1:0] selected;
      integer        p;

      always @(*) begin
        selected = sources[LANE*decoder_source(0, gd) +: LANE];
        for (p = 1; p < FRAME; p = p + 1) begin
          if (issue_position == p[1:0]) begin
            selected = sources[LANE*decoder_source(p, gd) +: LANE];
          end
        end
      end

      always @(posedge pipe_clk) begin
        syndrome[LANE*gd +: LANE] <= selected;
      end

      assign decoded[RESULT*gd +: RESULT] = {decoder_count[2*gd +: 2], decoder_failure[gd],
                                             decoder_positions[LANE*gd +: LANE]};
    end

    // lanes that find no decoder wait one cycle; position 0 leaves the most of them
    for (gw = 0; gw < WAITING; gw = gw + 1) begin : gen_waiting
      reg [LANE-1:0] selected;
      integer        p;

      always @(*) begin
        selected = sources[LANE*waiting_source(0, gw) +: LANE];
        for (p = 1; p < FRAME; p = p + 1) begin
          if (issue_position == p[1:0] && waiting_source(p, gw) >= 0) begin
            selected = sources[LANE*waiting_source(p, gw) +: LANE];
          end
        end
      end

      always @(posedge pipe_clk) begin
        waiting[LANE*gw +: LANE] <= selected;
      end
    end

    // realigned results: an early lane is held one cycle, a late one is taken from its decoder directly.
    // The second word issues only at position 0, so its lanes follow that position's schedule, and every
    // lane of the first word is early at position 0.
    for (gi = 0; gi < 8; gi = gi + 1) begin : gen_lane
      wire [RESULT-1:0] result;

      if (gi >= 4 && lane_late(0, gi)) begin : gen_late
        assign result = decoded[RESULT*lane_decoder(0, gi) +: RESULT];
      end else begin : gen_early
        reg [RESULT-1:0] early;
        reg [RESULT-1:0] captured;
        reg [RESULT-1:0] chosen;
        integer          p;

        always @(*) begin
          captured = decoded[RESULT*lane_decoder(0, gi) +: RESULT];
          if (gi < 4) begin
            for (p = 0; p < FRAME; p = p + 1) begin
              if (output_position == p[1:0] && !lane_late(p, gi)) begin
                captured = decoded[RESULT*lane_decoder(p, gi) +: RESULT];
              end
            end
          end
        end

        always @(posedge pipe_clk) begin
          early <= captured;
        end

        always @(*) begin
          chosen = early;
          if (gi < 4) begin
            for (p = 0; p < FRAME; p = p + 1) begin
              if (result_position == p[1:0] && lane_late(p, gi)) begin
                chosen = decoded[RESULT*lane_decoder(p, gi) +: RESULT];
              end
            end
          end
        end

        assign result = chosen;
      end

      assign word_count[2*gi +: 2] = result[32:31];
      assign word_failure[gi] = result[30];
      assign word_positions[LANE*gi +: LANE] = result[29:0];
    end
  endgenerate

endmodule
