module flip_fifo #(
  parameter WORDS = 1
) (
  input              clk,
  input              reset,
  input              scan_en,

  input      [WORDS-1:0]     push,
  input      [2*WORDS-1:0]   push_stream,
  input      [3*WORDS-1:0]   push_block,
  input      [7*WORDS-1:0]   push_word,
  input      [8*WORDS-1:0]   push_flip_count,
  input      [12*WORDS-1:0]  push_half,
  input      [108*WORDS-1:0] push_value,
  output             stall_next,

  output reg         flip_valid,
  input              flip_ready,
  output reg [3:0]   flip_mask,
  output reg [91:0]  flip_data,

  output     [5:0]   write_count,
  output     [5:0]   done_count
);

  localparam DEPTH = 16;
  localparam WIDTH = 142;

  reg  [5:0]       write_seq;
  reg  [5:0]       read_seq;
  reg  [5:0]       done_seq;
  reg  [1:0]       beat_index;
  reg              port_last;
  reg              skid_valid;
  reg  [3:0]       skid_mask;
  reg  [91:0]      skid_data;
  reg              skid_last;

  wire [DEPTH*WIDTH-1:0] entries;
  wire [WIDTH-1:0] push_entry;
  wire [WIDTH-1:0] head;
  reg  [4:0]       occupancy;
  wire [1:0]       head_stream;
  wire [2:0]       head_block;
  wire [6:0]       head_word;
  wire [7:0]       head_flip_count;
  wire [11:0]      head_half;
  wire [107:0]     head_value;
  reg  [1:0]       head_beats;
  wire [5:0]       read_seq_next;
  wire [1:0]       next_beats;
  wire [1:0]       push_total;
  wire [DEPTH-1:0] entry_load;
  wire [DEPTH-1:0] entry_second;
  wire [WIDTH-1:0] second_entry;
  wire             beat_push;
  wire             pop;
  wire             port_load;
  wire             skid_load;
  wire             skid_change;
  reg              beat_last;
  reg  [3:0]       beat_mask;
  reg  [91:0]      beat_data;
  reg  [1:0]       lane_count;
  reg  [8:0]       lane_row;
  reg              flip_half;
  reg  [8:0]       flip_value;
  integer          l;

  // an entry with its number of beats, the most flips of any lane
  function [WIDTH-1:0] flip_entry;
    input [1:0]   stream;
    input [2:0]   block;
    input [6:0]   word;
    input [7:0]   flip_count;
    input [11:0]  half;
    input [107:0] value;
    reg   [1:0]   most;
    reg   [1:0]   rest;
    reg   [1:0]   total;
    begin
      most = flip_count[1:0] > flip_count[3:2] ? flip_count[1:0] : flip_count[3:2];
      rest = flip_count[5:4] > flip_count[7:6] ? flip_count[5:4] : flip_count[7:6];
      total = most > rest ? most : rest;
      flip_entry = {total, value, half, flip_count, word, block, stream};
    end
  endfunction

  assign push_entry = flip_entry(push_stream[1:0], push_block[2:0], push_word[6:0], push_flip_count[7:0],
                                 push_half[11:0], push_value[107:0]);
  assign push_total = push_entry[141:140];

  // entry storage, one clock gate per entry
  genvar ge;
  generate
    for (ge = 0; ge < DEPTH; ge = ge + 1) begin : gen_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[ge]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (WORDS == 1) begin : gen_single
        always @(posedge entry_clk) begin
          entry <= push_entry;
        end
      end else begin : gen_pair
        always @(posedge entry_clk) begin
          entry <= entry_second[ge] ? second_entry : push_entry;
        end
      end

      assign entries[WIDTH*ge +: WIDTH] = entry;
    end
  endgenerate

  generate
    if (WORDS == 1) begin : gen_single_push
      assign second_entry = push_entry;

      for (ge = 0; ge < DEPTH; ge = ge + 1) begin : gen_load
        assign entry_load[ge] = push && write_seq[3:0] == ge;
        assign entry_second[ge] = 1'b0;
      end

      // full after this edge, which the pipeline registers as its stall
      assign stall_next = !pop && (occupancy == DEPTH || (occupancy == DEPTH - 1 && push));

      always @(posedge clk) begin
        if (reset) begin
          occupancy <= 5'd0;
        end else begin
          occupancy <= occupancy + {4'd0, push} - {4'd0, pop};
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          write_seq <= 6'd0;
        end else if (push) begin
          write_seq <= write_seq + 6'd1;
        end
      end

      always @(posedge clk) begin
        if (push && write_seq[3:0] == read_seq_next[3:0]) begin
          head_beats <= push_total;
        end else begin
          head_beats <= next_beats;
        end
      end
    end else begin : gen_pair_push
      wire [5:0] second_seq = write_seq + {5'd0, push[0]};
      wire       push_any = push[0] || push[1];
      wire       push_both = push[0] && push[1];

      // slot 0 is written first, so its flips leave first
      assign second_entry = flip_entry(push_stream[3:2], push_block[5:3], push_word[13:7], push_flip_count[15:8],
                                       push_half[23:12], push_value[215:108]);

      for (ge = 0; ge < DEPTH; ge = ge + 1) begin : gen_load
        assign entry_second[ge] = push[1] && second_seq[3:0] == ge;
        assign entry_load[ge] = (push[0] && write_seq[3:0] == ge) || entry_second[ge];
      end

      // no room for two words after this edge, which the pipeline registers as its stall
      assign stall_next = pop ? occupancy == DEPTH || (push_any && occupancy >= DEPTH - 1)
                                || (push_both && occupancy >= DEPTH - 2)
                              : occupancy >= DEPTH - 1 || (push_any && occupancy >= DEPTH - 2)
                                || (push_both && occupancy >= DEPTH - 3);

      always @(posedge clk) begin
        if (reset) begin
          occupancy <= 5'd0;
        end else begin
          occupancy <= occupancy + {4'd0, push[0]} + {4'd0, push[1]} - {4'd0, pop};
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          write_seq <= 6'd0;
        end else begin
          write_seq <= write_seq + {5'd0, push[0]} + {5'd0, push[1]};
        end
      end

      always @(posedge clk) begin
        if (push[1] && second_seq[3:0] == read_seq_next[3:0]) begin
          head_beats <= second_entry[141:140];
        end else if (push[0] && write_seq[3:0] == read_seq_next[3:0]) begin
          head_beats <= push_total;
        end else begin
          head_beats <= next_beats;
        end
      end
    end
  endgenerate

  // beats of the head entry: beat i carries position i of every lane, lane l in flip slot l
  assign head = entries[WIDTH*read_seq[3:0] +: WIDTH];
  assign head_stream = head[1:0];
  assign head_block = head[4:2];
  assign head_word = head[11:5];
  assign head_flip_count = head[19:12];
  assign head_half = head[31:20];
  assign head_value = head[139:32];

  always @(*) begin
    beat_mask = 4'd0;
    beat_data = 92'd0;
    for (l = 0; l < 4; l = l + 1) begin
      lane_count = head_flip_count[2*l +: 2];
      lane_row = {head_word, l[1:0]};
      case (beat_index)
        2'd1: begin
          flip_half = head_half[3*l + 1];
          flip_value = head_value[9*(3*l + 1) +: 9];
        end
        2'd2: begin
          flip_half = head_half[3*l + 2];
          flip_value = head_value[9*(3*l + 2) +: 9];
        end
        default: begin
          flip_half = head_half[3*l];
          flip_value = head_value[9*(3*l) +: 9];
        end
      endcase
      beat_mask[l] = lane_count > beat_index;
      if (flip_half) begin
        beat_data[23*l +: 23] = {head_stream, head_block, lane_row, flip_value};
      end else begin
        beat_data[23*l +: 23] = {head_stream, head_block - 3'd1, flip_value, lane_row};
      end
    end
    beat_last = beat_index + 2'd1 == head_beats;
  end

  assign beat_push = occupancy != 5'd0 && !skid_valid;
  assign pop = beat_push && beat_last;

  // beats of the head entry, kept in a register so the pop does not wait for the head mux
  assign read_seq_next = pop ? read_seq + 6'd1 : read_seq;
  assign next_beats = entries[WIDTH*read_seq_next[3:0] + 140 +: 2];

  always @(posedge clk) begin
    if (reset) begin
      read_seq <= 6'd0;
      beat_index <= 2'd0;
    end else if (beat_push) begin
      if (beat_last) begin
        read_seq <= read_seq + 6'd1;
        beat_index <= 2'd0;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // port and skid registers
  // these load through their data inputs, not behind a clock gate: a gate sees its clock about 200 ps
  // ahead of the flops, and flip_ready, which arrives 65% into the cycle, would have almost no time left
  // at the gate's enable
  assign port_load = !flip_valid || flip_ready;
  assign skid_load = !skid_valid && beat_push && !port_load;
  assign skid_change = skid_load || (skid_valid && port_load);

  always @(posedge clk) begin
    if (reset) begin
      flip_valid <= 1'b0;
      done_seq <= 6'd0;
    end else if (port_load) begin
      flip_valid <= skid_valid || beat_push;
      if (flip_valid && port_last) begin
        done_seq <= done_seq + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (port_load) begin
      flip_mask <= skid_valid ? skid_mask : beat_mask;
      flip_data <= skid_valid ? skid_data : beat_data;
      port_last <= skid_valid ? skid_last : beat_last;
    end
  end

  // a load fills the empty skid register, the next port load empties it into the port
  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_change) begin
      skid_valid <= !skid_valid;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_mask <= beat_mask;
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  assign write_count = write_seq;
  assign done_count = done_seq;

endmodule
