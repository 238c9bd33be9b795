module update_path #(
  parameter WORDS = 1
) (
  input               clk,
  input               reset,
  input               scan_en,

  input       [WORDS-1:0]     push,
  input       [2*WORDS-1:0]   push_stream,
  input       [3*WORDS-1:0]   push_block,
  input       [7*WORDS-1:0]   push_word,
  input       [12*WORDS-1:0]  push_half,
  input       [108*WORDS-1:0] push_value,
  input       [12*WORDS-1:0]  push_update,
  input       [4*WORDS-1:0]   push_targets,

  input       [1023:0] ram_rd,
  output      [3:0]   rmw_valid,
  output      [3:0]   rmw_write,
  output      [3:0]   rmw_parity,
  output      [31:0]  rmw_addr,
  output      [511:0] rmw_data,

  output      [15:0]  queued,
  output      [15:0]  hazard_mask,
  output      [3:0]   update_idle
);

  localparam LANE = 30;
  localparam DEPTH = 8;
  localparam WIDTH = 145;

  // GF(2^10), x^10 + x^3 + 1, polynomial basis
  function [9:0] times_alpha;
    input [9:0] a;
    begin
      times_alpha = {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
    end
  endfunction

  function [9:0] alpha_power;
    input integer exponent;
    integer n;
    begin
      alpha_power = 10'h001;
      for (n = 0; n < exponent; n = n + 1) begin
        alpha_power = times_alpha(alpha_power);
      end
    end
  endfunction

  // columns c * alpha^i of the matrix that multiplies by c = alpha^exponent
  function [99:0] multiply_matrix;
    input integer exponent;
    integer i;
    reg [9:0] column;
    begin
      column = alpha_power(exponent);
      for (i = 0; i < 10; i = i + 1) begin
        multiply_matrix[10*i +: 10] = column;
        column = times_alpha(column);
      end
    end
  endfunction

  function [9:0] constant_multiply;
    input [99:0] matrix;
    input [9:0]  x;
    integer i;
    begin
      constant_multiply = 10'h000;
      for (i = 0; i < 10; i = i + 1) begin
        if (x[i]) begin
          constant_multiply = constant_multiply ^ matrix[10*i +: 10];
        end
      end
    end
  endfunction

  // two or more of twelve bits set, as a shallow tree over groups of three
  function more_than_one;
    input [11:0] x;
    integer g;
    reg [3:0] group_any;
    reg [3:0] group_pair;
    begin
      for (g = 0; g < 4; g = g + 1) begin
        group_any[g] = x[3*g] || x[3*g+1] || x[3*g+2];
        group_pair[g] = (x[3*g] && x[3*g+1]) || (x[3*g] && x[3*g+2]) || (x[3*g+1] && x[3*g+2]);
      end
      more_than_one = group_pair != 4'd0
                      || (group_any[0] && (group_any[1] || group_any[2] || group_any[3]))
                      || (group_any[1] && (group_any[2] || group_any[3]))
                      || (group_any[2] && group_any[3]);
    end
  endfunction

  // a column position of row r has exponent 510 + r: scale by alpha^510, alpha^1530, alpha^2550
  localparam [99:0] SCALE_S1 = multiply_matrix(510);
  localparam [99:0] SCALE_S3 = multiply_matrix(1530 % 1023);
  localparam [99:0] SCALE_S5 = multiply_matrix(2550 % 1023);

  // crossing word states
  localparam [1:0] WORD_IDLE    = 2'd0;
  localparam [1:0] WORD_COLLECT = 2'd1;
  localparam [1:0] WORD_READ    = 2'd2;
  localparam [1:0] WORD_WRITE   = 2'd3;

  // delta table, one port for each pair of streams, which take turns every cycle
  reg               table_turn;
  reg  [1:0]        table_valid;
  reg  [13:0]       table_index;
  wire [27:0]       lookup_word;
  wire [3:0]        lookup_valid;
  wire [2*LANE-1:0] table_data;

  always @(posedge clk) begin
    if (reset) begin
      table_turn <= 1'b0;
      table_valid <= 2'd0;
    end else begin
      table_turn <= !table_turn;
      table_valid <= {lookup_valid[{1'b1, table_turn}], lookup_valid[{1'b0, table_turn}]};
    end
  end

  always @(posedge clk) begin
    table_index <= {lookup_word[7*{1'b1, table_turn} +: 7], lookup_word[7*{1'b0, table_turn} +: 7]};
  end

  // [alpha^20w, alpha^12w, alpha^4w] for the first row 4w of every word w
  update_word_delta_table u_delta_high (
    .address (table_index[13:7]),
    .value   (table_data[2*LANE-1:LANE])
  );

  update_word_delta_table u_delta_low (
    .address (table_index[6:0]),
    .value   (table_data[LANE-1:0])
  );

  genvar gs;
  genvar ge;
  genvar gl;
  genvar gw;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : gen_stream
      wire                   stream_push;
      wire [WIDTH-1:0]       stream_entry;
      wire [DEPTH*WIDTH-1:0] entries;
      wire [WIDTH-1:0]       head;
      wire [1:0]             head_block;
      wire [11:0]            head_half;
      wire [107:0]           head_value;
      wire [11:0]            head_update;
      wire [2:0]             lookup_pointer;
      wire                   table_hit;
      wire                   delta_load;
      wire [4*LANE-1:0]      lane_delta;
      wire                   last_pick;
      wire                   pick_ready;
      wire                   pick_clk;
      wire                   pick_consumed;
      wire [LANE-1:0]        pick_scaled;
      wire [4*LANE-1:0]      pick_placed;
      wire [1:0]             word_idle;
      wire [1:0]             word_free;
      wire [1:0]             word_collect;
      wire [1:0]             word_write;
      wire [1:0]             word_match;
      wire [1:0]             word_allocate;
      wire [15:0]            word_addr;
      wire [1:0]             word_parity;
      wire [8*LANE-1:0]      word_mask;
      wire [7:0]             word_targets;
      wire                   collecting;
      wire                   writing;
      wire                   launch;
      wire                   allocate;
      wire                   port_word;
      wire [4*LANE-1:0]      port_mask;
      wire [127:0]           crossing_word;

      reg  [DEPTH-1:0]       entry_valid;
      reg  [2:0]             write_pointer;
      reg  [2:0]             read_pointer;
      reg  [3:0]             count;
      reg                    delta_ready;
      reg  [LANE-1:0]        row_delta;
      reg  [11:0]            remaining;
      reg                    row_high;
      reg                    crossing_parity;
      reg                    pick_valid;
      reg  [7:0]             pick_addr;
      reg  [1:0]             pick_lane;
      reg  [LANE-1:0]        pick_delta;
      reg                    pick_row;
      reg                    pick_parity;
      reg  [3:0]             queue_targets;

      reg                    next_found;
      reg  [11:0]            next_bit;
      reg  [7:0]             next_addr;
      reg  [1:0]             next_lane;
      reg  [LANE-1:0]        next_delta;
      reg                    next_row;
      reg  [9:0]             position_target;
      reg  [3:0]             entry_targets;
      integer                j;
      integer                e;

      // the two words of a cycle are always of different streams, so a queue takes one of them at most
      if (WORDS == 1) begin : gen_single
        assign stream_push = push && push_stream == gs;
        assign stream_entry = {push_targets, push_update, push_value, push_half, push_word, push_block[1:0]};
      end else begin : gen_pair
        wire first_push = push[0] && push_stream[1:0] == gs;
        wire second_push = push[1] && push_stream[3:2] == gs;

        assign stream_push = first_push || second_push;
        assign stream_entry = second_push ? {push_targets[7:4], push_update[23:12], push_value[215:108],
                                             push_half[23:12], push_word[13:7], push_block[4:3]}
                                          : {push_targets[3:0], push_update[11:0], push_value[107:0],
                                             push_half[11:0], push_word[6:0], push_block[1:0]};
      end

      // queue of word entries, one clock gate per entry
      for (ge = 0; ge < DEPTH; ge = ge + 1) begin : gen_entry
        wire            entry_clk;
        reg [WIDTH-1:0] entry;

        clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (stream_push && write_pointer == ge),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= stream_entry;
        end

        assign entries[WIDTH*ge +: WIDTH] = entry;
      end

      assign head = entries[WIDTH*read_pointer +: WIDTH];
      assign head_block = head[1:0];
      assign head_half = head[20:9];
      assign head_value = head[128:21];
      assign head_update = head[140:129];

      // while the head is picked the table looks up the entry behind it, so the next delta is ready when the head leaves
      assign lookup_pointer = read_pointer + {2'd0, delta_ready};
      assign lookup_word[7*gs +: 7] = entries[WIDTH*lookup_pointer + 2 +: 7];
      assign lookup_valid[gs] = count > {3'd0, delta_ready};
      assign table_hit = table_valid[gs/2] && table_turn == (gs % 2 == 0);
      assign delta_load = table_hit && !delta_ready;

      // delta of lane l: the delta of the word's first row times [alpha^5l, alpha^3l, alpha^l]
      for (gl = 0; gl < 4; gl = gl + 1) begin : gen_lane
        localparam [99:0] STEP_S1 = multiply_matrix(gl);
        localparam [99:0] STEP_S3 = multiply_matrix(3 * gl);
        localparam [99:0] STEP_S5 = multiply_matrix(5 * gl);

        assign lane_delta[LANE*gl +: LANE] = {constant_multiply(STEP_S5, row_delta[29:20]),
                                              constant_multiply(STEP_S3, row_delta[19:10]),
                                              constant_multiply(STEP_S1, row_delta[9:0])};
      end

      // next correction of the head entry
      always @(*) begin
        next_found = 1'b0;
        next_bit = 12'd0;
        next_addr = 8'd0;
        next_lane = 2'd0;
        next_delta = {LANE{1'b0}};
        next_row = 1'b0;
        position_target = 10'd0;
        for (j = 0; j < 12; j = j + 1) begin
          if (!next_found && remaining[j]) begin
            next_found = 1'b1;
            next_bit[j] = 1'b1;
            position_target = {1'b0, head_value[9*j +: 9]};
            next_delta = lane_delta[LANE*(j/3) +: LANE];
            next_lane = position_target[1:0];
            next_row = head_half[j];
            next_addr = {head_half[j] == row_high, position_target[8:2]};
          end
        end
      end

      assign last_pick = !more_than_one(remaining);
      assign pick_ready = !pick_valid || pick_consumed;

      always @(posedge clk) begin
        if (reset) begin
          entry_valid <= {DEPTH{1'b0}};
          write_pointer <= 3'd0;
          read_pointer <= 3'd0;
          count <= 4'd0;
          delta_ready <= 1'b0;
          remaining <= 12'd0;
          pick_valid <= 1'b0;
        end else begin
          if (stream_push) begin
            entry_valid[write_pointer] <= 1'b1;
            write_pointer <= write_pointer + 3'd1;
          end
          if (delta_load) begin
            delta_ready <= 1'b1;
            remaining <= head_update;
          end
          if (pick_consumed) begin
            pick_valid <= 1'b0;
          end
          if (delta_ready && pick_ready) begin
            pick_valid <= 1'b1;
            remaining <= remaining & ~next_bit;
            if (last_pick) begin
              delta_ready <= 1'b0;
              entry_valid[read_pointer] <= 1'b0;
              read_pointer <= read_pointer + 3'd1;
            end
          end
          count <= count + {3'd0, stream_push}
                   - {3'd0, delta_ready && pick_ready && last_pick};
        end
      end

      // the pick register sits behind a clock gate to keep the take decision off its 42 enables
      clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (delta_ready && pick_ready),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
      );

      always @(posedge pick_clk) begin
        pick_addr <= next_addr;
        pick_lane <= next_lane;
        pick_delta <= next_delta;
        pick_row <= next_row;
        pick_parity <= crossing_parity;
      end

      always @(posedge clk) begin
        if (delta_load) begin
          row_delta <= table_data[LANE*(gs/2) +: LANE];
          row_high <= head_block[1] ^ head_block[0];
          crossing_parity <= !head_block[0];
        end
      end

      assign pick_scaled = pick_row ? pick_delta : {constant_multiply(SCALE_S5, pick_delta[29:20]),
                                                    constant_multiply(SCALE_S3, pick_delta[19:10]),
                                                    constant_multiply(SCALE_S1, pick_delta[9:0])};
      assign pick_placed = {{LANE{pick_lane == 2'd3}} & pick_scaled, {LANE{pick_lane == 2'd2}} & pick_scaled,
                            {LANE{pick_lane == 2'd1}} & pick_scaled, {LANE{pick_lane == 2'd0}} & pick_scaled};

      // two crossing words in flight, reads and writes on alternate pairs of cycles. A read can reach the macro
      // before the other word's write, which is safe because a correction to a word not yet written merges into it.
      assign collecting = word_collect != 2'b00;
      assign writing = word_write != 2'b00;
      assign launch = collecting && !writing;

      // a correction is taken only when it could start a word, so the merge compare stays off the pick enables
      assign pick_consumed = pick_valid && (!collecting || launch) && word_free != 2'b00;
      assign allocate = pick_consumed && word_match == 2'b00;

      for (gw = 0; gw < 2; gw = gw + 1) begin : gen_word
        wire              word_clk;
        reg  [1:0]        state;
        reg  [7:0]        addr;
        reg               parity;
        reg  [4*LANE-1:0] mask;

        assign word_idle[gw] = state == WORD_IDLE;
        assign word_collect[gw] = state == WORD_COLLECT;
        assign word_write[gw] = state == WORD_WRITE;
        assign word_free[gw] = state == WORD_IDLE || state == WORD_WRITE;
        assign word_match[gw] = (state == WORD_COLLECT || state == WORD_READ) && pick_addr == addr;
        assign word_allocate[gw] = allocate && (gw == 0 ? word_free[0] : !word_free[0]);

        always @(posedge clk) begin
          if (reset) begin
            state <= WORD_IDLE;
          end else begin
            case (state)
              WORD_IDLE: begin
                if (word_allocate[gw]) begin
                  state <= WORD_COLLECT;
                end
              end
              WORD_COLLECT: begin
                if (launch) begin
                  state <= WORD_READ;
                end
              end
              WORD_READ: begin
                state <= WORD_WRITE;
              end
              default: begin
                state <= word_allocate[gw] ? WORD_COLLECT : WORD_IDLE;
              end
            endcase
          end
        end

        // the merge compare reaches only this gate enable, not the 129 enables behind it
        clock_gate u_word_gate (
          .clk         (clk),
          .enable      (word_allocate[gw] || (pick_consumed && word_match[gw])),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          addr <= pick_addr;
          parity <= pick_parity;
          mask <= word_free[gw] ? pick_placed : mask ^ pick_placed;
        end

        assign word_addr[8*gw +: 8] = addr;
        assign word_parity[gw] = parity;
        assign word_mask[4*LANE*gw +: 4*LANE] = mask;
        assign word_targets[4*gw +: 4] = word_idle[gw] ? 4'd0 : 4'd1 << {addr[7], parity};
      end

      // bank port: the word being written, else the one being read
      assign port_word = word_write[1] || (!word_write[0] && word_collect[1]);
      assign port_mask = word_mask[4*LANE*port_word +: 4*LANE];
      assign crossing_word = word_parity[port_word] ? ram_rd[128*(2*gs+1) +: 128] : ram_rd[128*(2*gs) +: 128];

      assign rmw_valid[gs] = launch || writing;
      assign rmw_write[gs] = writing;
      assign rmw_parity[gs] = word_parity[port_word];
      assign rmw_addr[8*gs +: 8] = word_addr[8*port_word +: 8];
      assign rmw_data[128*gs +: 128] = {2'b00, crossing_word[125:96] ^ port_mask[119:90],
                                        2'b00, crossing_word[93:64] ^ port_mask[89:60],
                                        2'b00, crossing_word[61:32] ^ port_mask[59:30],
                                        2'b00, crossing_word[29:0] ^ port_mask[29:0]};

      // set slots still to be written by this stream
      always @(*) begin
        entry_targets = word_targets[3:0] | word_targets[7:4];
        for (e = 0; e < DEPTH; e = e + 1) begin
          if (entry_valid[e]) begin
            entry_targets = entry_targets | entries[WIDTH*e + 141 +: 4];
          end
        end
        if (pick_valid) begin
          entry_targets[{pick_addr[7], pick_parity}] = 1'b1;
        end
      end

      // registered, so it lags the queue by a cycle but only ever covers more than the queue holds
      always @(posedge clk) begin
        if (reset) begin
          queue_targets <= 4'd0;
        end else begin
          queue_targets <= entry_targets | (stream_push ? stream_entry[144:141] : 4'd0);
        end
      end

      assign hazard_mask[4*gs +: 4] = queue_targets;
      assign queued[4*gs +: 4] = count;
      assign update_idle[gs] = count == 4'd0 && !pick_valid && word_idle == 2'b11;
    end
  endgenerate

endmodule
