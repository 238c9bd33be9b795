module bank_mux #(
  parameter DECODERS = 4,
  parameter WORDS = 1
) (
  input               clk,
  input               pipe_clk,
  input               reset,
  input               scan_en,

  input               stall_next,
  output              advance,

  input       [3:0]   phase_valid,
  input       [3:0]   phase_parity,
  input       [11:0]  phase_block,
  input       [27:0]  phase_word,
  input       [15:0]  phase_flags,
  output      [3:0]   issue,
  output              pair_parity,

  input       [15:0]  queued,
  input       [15:0]  hazard_mask,

  input               ingress_write_valid,
  input       [2:0]   ingress_write_bank,
  input       [7:0]   ingress_write_addr,
  input       [127:0] ingress_write_data,

  input       [3:0]   rmw_valid,
  input       [3:0]   rmw_write,
  input       [3:0]   rmw_parity,
  input       [31:0]  rmw_addr,
  input       [511:0] rmw_data,

  input       [1023:0] ram_rd,
  output      [7:0]    ram_ce,
  output      [7:0]    ram_we,
  output      [63:0]   ram_addr,
  output      [1023:0] ram_wd,

  output      [120*WORDS-1:0] lane_syndrome,
  output      [1:0]           lane_position,
  input       [8*WORDS-1:0]   decoder_count,
  input       [4*WORDS-1:0]   decoder_failure,
  input       [120*WORDS-1:0] decoder_positions,

  output      [3:0]   pipe_idle,

  output      [WORDS-1:0]     result_push,
  output      [2*WORDS-1:0]   result_stream,
  output      [3*WORDS-1:0]   result_block,
  output      [7*WORDS-1:0]   result_word,
  output      [8*WORDS-1:0]   result_flip_count,
  output      [12*WORDS-1:0]  result_half,
  output      [108*WORDS-1:0] result_value,
  output      [12*WORDS-1:0]  result_update,
  output      [4*WORDS-1:0]   result_targets,
  output      [WORDS-1:0]     result_any_flip,
  output      [WORDS-1:0]     result_any_update,
  output      [4*WORDS-1:0]   result_flips,
  output      [3*WORDS-1:0]   result_failures
);

  localparam LANE = 30;
  localparam META = 17;
  // the lane buffer adds a register in front of the decoders and one to realign their results
  localparam STAGES = WORDS == 1 ? 10 : 12;
  localparam FRAME = WORDS == 1 ? 1 : 4 / (DECODERS - 4);
  localparam [1:0] LAST = FRAME - 1;
  // with five decoders position 0 waits for a pair, with six the pair stays on parity 0
  localparam HOLD = DECODERS == 5;

  // pipeline control
  reg          stall_q;
  reg          advanced;
  reg          parity;
  reg  [3:0]   inflight [0:3];
  reg  [3:0]   pick;
  reg  [1:0]   pick_stream;
  reg  [3:0]   older [0:3];
  reg  [3:0]   phase_valid_q;
  reg  [7:0]   bank_targets;

  // token context: {flags, word, block, stream, valid}, flags {row_ok, col_ok, col_update, count_fail}
  reg  [STAGES:1]   meta_valid;
  reg  [META-1:1]   meta_context [1:STAGES];
  reg  [7:0]        read_select;
  reg  [4*LANE-1:0] capture;
  reg  [4*LANE-1:0] lane_register;
  reg  [4*LANE-1:0] data_stage [1:STAGES-3];

  // result stage
  reg          r_valid;
  reg  [1:0]   r_stream;
  reg  [2:0]   r_block;
  reg  [6:0]   r_word;
  reg  [7:0]   r_flip_count;
  reg  [11:0]  r_half;
  reg  [107:0] r_value;
  reg  [11:0]  r_update;
  reg  [3:0]   r_targets;
  reg  [3:0]   r_flips;
  reg  [2:0]   r_failures;
  reg          r_writeback;
  reg  [7:0]   r_bank_select;
  reg  [4*LANE-1:0] r_data;

  // bank ports
  wire [7:0]   bank_ce;
  wire [7:0]   bank_pending;

  wire         parity_next;
  wire         issue_any;
  wire [1:0]   issue_stream;
  wire [2:0]   issue_block;
  wire [6:0]   issue_word;
  wire [3:0]   issue_flags;
  wire         fresh;
  wire         capture_enable;
  wire         capture_clk;
  wire [4*LANE-1:0] read_word;
  wire [META-1:0]   last_meta;
  wire [4*LANE-1:0] last_data;
  wire         push;
  wire [7:0]   writeback_addr;
  wire [127:0] writeback_word;

  wire [7:0]   result_flip_count_d;
  wire [11:0]  result_half_d;
  wire [107:0] result_value_d;
  wire [11:0]  result_update_d;
  wire [3:0]   result_targets_d;
  wire [3:0]   result_flips_d;
  wire [2:0]   result_failures_d;
  wire         result_writeback_d;
  wire [4*LANE-1:0] result_data_d;
  wire [3:0]   pushed;
  wire [7:0]   writeback_bank;
  wire [63:0]  writeback_bank_addr;
  wire [1023:0] writeback_bank_word;
  reg  [3:0]   ready;
  reg  [3:0]   starting;
  reg  [3:0]   order [0:3];
  reg  [3:0]   targets [0:3];
  reg  [7:0]   bank_targets_next;
  reg  [3:0]   blocked;
  reg  [3:0]   choice;
  reg  [1:0]   choice_stream;

  // second word of a cycle, driven only with more than four decoders
  reg  [3:0]   second_pick;
  reg  [1:0]   second_pick_stream;
  reg  [7:0]   second_bank_targets;

  integer      s;
  integer      k;

  // stall, one cycle ahead of every stage
  always @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
      advanced <= 1'b0;
    end else begin
      stall_q <= stall_next;
      advanced <= !stall_q;
    end
  end

  assign advance = !stall_q;
  assign fresh = advanced;

  // pipeline cycle parity
  always @(posedge pipe_clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign parity_next = advance ? !parity : parity;

  // hazard: banks that the stream's queued updates and its words from stage STAGES - 1 on may still write. A bank check
  // is as strict as a word check here, because a phase updates only its crossing bank and the queue empties
  // before the banks swap roles. It is registered two cycles ahead of the issue, so an undecoded word counts
  // with the whole crossing bank of its set.
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      targets[s] = hazard_mask[4*s +: 4];
      if (r_valid && r_stream == s[1:0]) begin
        targets[s] = targets[s] | r_targets;
      end
      for (k = STAGES - 1; k <= STAGES; k = k + 1) begin
        if (meta_valid[k] && meta_context[k][2:1] == s[1:0]) begin
          targets[s] = targets[s] | (meta_context[k][3] ? 4'b0101 : 4'b1010);
        end
      end
      bank_targets_next[2*s] = targets[s][0] || targets[s][2];
      bank_targets_next[2*s+1] = targets[s][1] || targets[s][3];
    end
  end

  generate
    if (WORDS == 1) begin : gen_single_targets
      always @(posedge clk) begin
        if (reset) begin
          bank_targets <= 8'd0;
        end else begin
          bank_targets <= bank_targets_next;
        end
      end
    end else begin : gen_pair_targets
      always @(posedge clk) begin
        if (reset) begin
          bank_targets <= 8'd0;
        end else begin
          bank_targets <= bank_targets_next | second_bank_targets;
        end
      end
    end
  endgenerate

  // age of the running phases, order[s][k] set when phase k started before phase s. A phase that starts in
  // this cycle is the youngest, and the column of its stream clears in every other row.
  always @(*) begin
    starting = phase_valid & ~phase_valid_q;
    for (s = 0; s < 4; s = s + 1) begin
      order[s] = (starting[s] ? phase_valid_q : older[s]) & ~starting;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      phase_valid_q <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        older[s] <= 4'd0;
      end
    end else begin
      phase_valid_q <= phase_valid;
      for (s = 0; s < 4; s = s + 1) begin
        older[s] <= order[s];
      end
    end
  end

  // issue choice
  // the word of the next pipeline cycle is chosen a cycle ahead, so the macro ports see only the registered
  // pick and the stall. A stream that issues now has the other parity next, so its credit and word are
  // settled before its next turn.
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      blocked[s] = bank_targets[{s[1:0], phase_block[3*s]}];
      ready[s] = phase_valid[s] && phase_parity[s] == parity_next
                 && inflight[s] + queued[4*s +: 4] < 4'd8 && !blocked[s];
    end
  end

  // the oldest ready phase issues, so a phase granted later never delays one that runs already
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      choice[s] = ready[s] && (ready & order[s]) == 4'd0;
    end
    choice_stream = {choice[3] || choice[2], choice[3] || choice[1]};
  end

  always @(posedge clk) begin
    if (reset) begin
      pick <= 4'd0;
    end else begin
      pick <= choice;
    end
  end

  always @(posedge clk) begin
    pick_stream <= choice_stream;
  end

  assign issue_any = advance && pick != 4'd0;
  assign issue_stream = pick_stream;
  assign issue_block = phase_block[3*pick_stream +: 3];
  assign issue_word = phase_word[7*pick_stream +: 7];
  assign issue_flags = phase_flags[4*pick_stream +: 4];

  generate
    if (WORDS == 1) begin : gen_single_issue
      assign issue = advance ? pick : 4'd0;
    end else begin : gen_pair_issue
      assign issue = advance ? pick | second_pick : 4'd0;
    end
  endgenerate

  // words in flight, from issue to the result push
  assign push = advance && r_valid;

  always @(posedge clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        inflight[s] <= 4'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        inflight[s] <= inflight[s] + {3'd0, issue[s]} - {3'd0, pushed[s]};
      end
    end
  end

  // context pipeline
  always @(posedge pipe_clk) begin
    if (reset) begin
      meta_valid <= {STAGES{1'b0}};
    end else begin
      meta_valid <= {meta_valid[STAGES-1:1], issue_any};
    end
  end

  always @(posedge pipe_clk) begin
    meta_context[1] <= {issue_flags, issue_word, issue_block, issue_stream};
    for (k = 2; k <= STAGES; k = k + 1) begin
      meta_context[k] <= meta_context[k-1];
    end
  end

  always @(posedge pipe_clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      read_select[k] <= meta_valid[1] && {meta_context[1][2:1], meta_context[1][3]} == k[2:0];
    end
  end

  // read bank select
  genvar gb;
  genvar gl;
  generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : gen_read_lane
      wire [LANE-1:0] bank_lane [0:7];
      for (gb = 0; gb < 8; gb = gb + 1) begin : gen_read_bank
        assign bank_lane[gb] = read_select[gb] ? ram_rd[128*gb + 32*gl +: LANE] : {LANE{1'b0}};
      end
      assign read_word[LANE*gl +: LANE] = bank_lane[0] | bank_lane[1] | bank_lane[2] | bank_lane[3]
                                         | bank_lane[4] | bank_lane[5] | bank_lane[6] | bank_lane[7];
    end
  endgenerate

  // the macro drives the word for one cycle only, so it is kept here when the next edge stalls
  assign capture_enable = fresh && !advance;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= read_word;
  end

  // lane registers and data delay
  always @(posedge pipe_clk) begin
    lane_register <= fresh ? read_word : capture;
    data_stage[1] <= lane_register;
    for (k = 2; k <= STAGES - 3; k = k + 1) begin
      data_stage[k] <= data_stage[k-1];
    end
  end

  assign last_meta = {meta_context[STAGES], meta_valid[STAGES]};
  assign last_data = data_stage[STAGES-3];

  // result: discard rule, flips, crossing updates and the write-back word
  result_rule u_result_rule (
    .meta              (last_meta),
    .data              (last_data),
    .decoder_count     (decoder_count[7:0]),
    .decoder_failure   (decoder_failure[3:0]),
    .decoder_positions (decoder_positions[119:0]),
    .flip_count        (result_flip_count_d),
    .half              (result_half_d),
    .value             (result_value_d),
    .update            (result_update_d),
    .targets           (result_targets_d),
    .flips             (result_flips_d),
    .failures          (result_failures_d),
    .writeback         (result_writeback_d),
    .writeback_data    (result_data_d)
  );

  always @(posedge pipe_clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= last_meta[0];
    end
  end

  always @(posedge pipe_clk) begin
    r_stream <= last_meta[2:1];
    r_block <= last_meta[5:3];
    r_word <= last_meta[12:6];
    r_flip_count <= result_flip_count_d;
    r_half <= result_half_d;
    r_value <= result_value_d;
    r_update <= result_update_d;
    r_targets <= result_targets_d;
    r_flips <= result_flips_d;
    r_failures <= result_failures_d;
    r_writeback <= result_writeback_d;
    for (k = 0; k < 8; k = k + 1) begin
      r_bank_select[k] <= {last_meta[2:1], last_meta[3]} == k[2:0];
    end
    r_data <= result_data_d;
  end

  // write-back lands on the other parity from the reads, STAGES + 1 pipeline cycles after issue (odd)
  assign writeback_addr = {r_block[1], r_word};
  assign writeback_word = {2'b00, r_data[4*LANE-1:3*LANE], 2'b00, r_data[3*LANE-1:2*LANE],
                           2'b00, r_data[2*LANE-1:LANE], 2'b00, r_data[LANE-1:0]};

  // bank ports, every macro input from a flop
  generate
    for (gb = 0; gb < 8; gb = gb + 1) begin : gen_bank
      wire read_load = issue[gb/2] && phase_block[3*(gb/2)] == (gb % 2 == 1);
      wire writeback_load = writeback_bank[gb];
      wire ingress_load = ingress_write_valid && ingress_write_bank == gb;
      wire update_load = rmw_valid[gb/2] && rmw_parity[gb/2] == (gb % 2 == 1);
      wire update_write = update_load && rmw_write[gb/2];
      wire pipe_load = read_load || writeback_load;
      wire any_load = pipe_load || ingress_load || update_load;
      wire write_load = writeback_load || ingress_load || update_write;
      wire pending_next = pipe_load || (bank_pending[gb] && !bank_ce[gb]);
      wire control_clk;
      wire data_clk;

      clock_gate u_control_gate (
        .clk         (clk),
        .enable      (any_load),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
      );

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      reg         port_ce;
      reg         port_pending;
      reg         port_we;
      reg [7:0]   port_addr;
      reg [127:0] port_wd;

      // pipeline accesses wait in the port until the pipeline advances, others go at the next edge
      always @(posedge clk) begin
        if (reset) begin
          port_pending <= 1'b0;
          port_ce <= 1'b0;
        end else begin
          port_pending <= pending_next;
          port_ce <= (pending_next && !stall_next) || ingress_load || update_load;
        end
      end

      always @(posedge control_clk) begin
        port_we <= write_load;
        port_addr <= ({8{read_load}} & {phase_block[3*(gb/2)+1], phase_word[7*(gb/2) +: 7]})
                     | ({8{writeback_load}} & writeback_bank_addr[8*gb +: 8])
                     | ({8{ingress_load}} & ingress_write_addr)
                     | ({8{update_load}} & rmw_addr[8*(gb/2) +: 8]);
      end

      always @(posedge data_clk) begin
        port_wd <= ({128{writeback_load}} & writeback_bank_word[128*gb +: 128])
                   | ({128{ingress_load}} & ingress_write_data)
                   | ({128{update_write}} & rmw_data[128*(gb/2) +: 128]);
      end

      assign bank_ce[gb] = port_ce;
      assign bank_pending[gb] = port_pending;
      assign ram_ce[gb] = port_ce;
      assign ram_we[gb] = port_we;
      assign ram_addr[8*gb +: 8] = port_addr;
      assign ram_wd[128*gb +: 128] = port_wd;
    end
  endgenerate

  // one word a cycle with four decoders
  generate
    if (WORDS == 1) begin : gen_single
      assign lane_syndrome = lane_register;
      assign lane_position = 2'd0;
      assign pair_parity = 1'b0;
      assign result_push = push;
      assign result_stream = r_stream;
      assign result_block = r_block;
      assign result_word = r_word;
      assign result_flip_count = r_flip_count;
      assign result_half = r_half;
      assign result_value = r_value;
      assign result_update = r_update;
      assign result_targets = r_targets;
      assign result_any_flip = r_flip_count != 8'd0;
      assign result_any_update = r_update != 12'd0;
      assign result_flips = r_flips;
      assign result_failures = r_failures;

      for (gb = 0; gb < 4; gb = gb + 1) begin : gen_pushed
        assign pushed[gb] = push && r_stream == gb;
      end

      for (gb = 0; gb < 8; gb = gb + 1) begin : gen_writeback
        assign writeback_bank[gb] = push && r_writeback && r_bank_select[gb];
        assign writeback_bank_addr[8*gb +: 8] = writeback_addr;
        assign writeback_bank_word[128*gb +: 128] = writeback_word;
      end
    end else begin : gen_pair
      reg  [1:0]        frame;
      reg  [1:0]        frame_delay [1:3];
      reg               pair_parity_q;
      wire              pair_next;
      reg  [3:0]        ahead [0:3];
      reg  [3:0]        second_choice;
      integer           m;
      integer           n;

      reg  [STAGES:1]   second_meta_valid;
      reg  [META-1:1]   second_meta_context [1:STAGES];
      reg  [7:0]        second_read_select;
      reg  [4*LANE-1:0] second_capture;
      reg  [4*LANE-1:0] second_lane_register;
      reg  [4*LANE-1:0] second_data_stage [1:STAGES-3];
      wire [4*LANE-1:0] second_read_word;
      wire              second_issue;
      wire [1:0]        second_issue_stream;
      wire [META-1:0]   second_last_meta;

      wire [7:0]        second_flip_count_d;
      wire [11:0]       second_half_d;
      wire [107:0]      second_value_d;
      wire [11:0]       second_update_d;
      wire [3:0]        second_targets_d;
      wire [3:0]        second_flips_d;
      wire [2:0]        second_failures_d;
      wire              second_writeback_d;
      wire [4*LANE-1:0] second_data_d;

      reg               second_r_valid;
      reg  [1:0]        second_r_stream;
      reg  [2:0]        second_r_block;
      reg  [6:0]        second_r_word;
      reg  [7:0]        second_r_flip_count;
      reg  [11:0]       second_r_half;
      reg  [107:0]      second_r_value;
      reg  [11:0]       second_r_update;
      reg  [3:0]        second_r_targets;
      reg  [3:0]        second_r_flips;
      reg  [2:0]        second_r_failures;
      reg               second_r_writeback;
      reg  [7:0]        second_r_bank_select;
      reg  [4*LANE-1:0] second_r_data;
      reg  [3:0]        second_targets [0:3];
      wire              second_push;
      wire [7:0]        second_writeback_addr;
      wire [127:0]      second_writeback_word;

      // frame position, counted in pipeline cycles. A position 0 that issues one word is repeated when HOLD
      // is set, so the pair moves to the parity that has two phases ready, at the cost of one idle decoder.
      always @(posedge pipe_clk) begin
        if (reset) begin
          frame <= 2'd0;
        end else if (frame == 2'd0 && HOLD) begin
          frame <= second_pick != 4'd0 ? 2'd1 : 2'd0;
        end else if (frame == LAST) begin
          frame <= 2'd0;
        end else begin
          frame <= frame + 2'd1;
        end
      end

      // parity of the last pair
      always @(posedge pipe_clk) begin
        if (reset) begin
          pair_parity_q <= 1'b0;
        end else if (frame == 2'd0 && second_pick != 4'd0) begin
          pair_parity_q <= parity;
        end
      end

      assign pair_parity = pair_parity_q;

      // position 0 issues two words
      assign pair_next = advance ? frame == LAST || (frame == 2'd0 && second_pick == 4'd0 && HOLD) : frame == 2'd0;

      // issue position of the words that reach the lane buffer
      always @(posedge pipe_clk) begin
        if (reset) begin
          frame_delay[1] <= 2'd0;
          frame_delay[2] <= 2'd0;
          frame_delay[3] <= 2'd0;
        end else begin
          frame_delay[1] <= frame;
          frame_delay[2] <= frame_delay[1];
          frame_delay[3] <= frame_delay[2];
        end
      end

      assign lane_position = frame_delay[3];

      // the second word is the ready phase that exactly one older ready phase precedes, so it is found beside
      // the first and not after it
      always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
          ahead[m] = ready & order[m];
          second_choice[m] = pair_next && ready[m] && ahead[m] != 4'd0 && (ahead[m] & (ahead[m] - 4'd1)) == 4'd0;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          second_pick <= 4'd0;
        end else begin
          second_pick <= second_choice;
        end
      end

      always @(posedge clk) begin
        second_pick_stream <= {second_choice[3] || second_choice[2], second_choice[3] || second_choice[1]};
      end

      assign second_issue = advance && second_pick != 4'd0;
      assign second_issue_stream = second_pick_stream;

      // context pipeline
      always @(posedge pipe_clk) begin
        if (reset) begin
          second_meta_valid <= {STAGES{1'b0}};
        end else begin
          second_meta_valid <= {second_meta_valid[STAGES-1:1], second_issue};
        end
      end

      always @(posedge pipe_clk) begin
        second_meta_context[1] <= {phase_flags[4*second_issue_stream +: 4], phase_word[7*second_issue_stream +: 7],
                                   phase_block[3*second_issue_stream +: 3], second_issue_stream};
        for (m = 2; m <= STAGES; m = m + 1) begin
          second_meta_context[m] <= second_meta_context[m-1];
        end
      end

      always @(posedge pipe_clk) begin
        for (m = 0; m < 8; m = m + 1) begin
          second_read_select[m] <= second_meta_valid[1]
                                   && {second_meta_context[1][2:1], second_meta_context[1][3]} == m[2:0];
        end
      end

      // read bank select
      for (gl = 0; gl < 4; gl = gl + 1) begin : gen_read_lane
        wire [LANE-1:0] bank_lane [0:7];
        for (gb = 0; gb < 8; gb = gb + 1) begin : gen_read_bank
          assign bank_lane[gb] = second_read_select[gb] ? ram_rd[128*gb + 32*gl +: LANE] : {LANE{1'b0}};
        end
        assign second_read_word[LANE*gl +: LANE] = bank_lane[0] | bank_lane[1] | bank_lane[2] | bank_lane[3]
                                                  | bank_lane[4] | bank_lane[5] | bank_lane[6] | bank_lane[7];
      end

      always @(posedge capture_clk) begin
        second_capture <= second_read_word;
      end

      // word register and data delay
      always @(posedge pipe_clk) begin
        second_lane_register <= fresh ? second_read_word : second_capture;
        second_data_stage[1] <= second_lane_register;
        for (m = 2; m <= STAGES - 3; m = m + 1) begin
          second_data_stage[m] <= second_data_stage[m-1];
        end
      end

      assign lane_syndrome = {second_lane_register, lane_register};
      assign second_last_meta = {second_meta_context[STAGES], second_meta_valid[STAGES]};

      // hazard of the second word's stream
      always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
          second_targets[m] = 4'd0;
          if (second_r_valid && second_r_stream == m[1:0]) begin
            second_targets[m] = second_r_targets;
          end
          for (n = STAGES - 1; n <= STAGES; n = n + 1) begin
            if (second_meta_valid[n] && second_meta_context[n][2:1] == m[1:0]) begin
              second_targets[m] = second_targets[m] | (second_meta_context[n][3] ? 4'b0101 : 4'b1010);
            end
          end
          second_bank_targets[2*m] = second_targets[m][0] || second_targets[m][2];
          second_bank_targets[2*m+1] = second_targets[m][1] || second_targets[m][3];
        end
      end

      // result
      result_rule u_second_result_rule (
        .meta              (second_last_meta),
        .data              (second_data_stage[STAGES-3]),
        .decoder_count     (decoder_count[15:8]),
        .decoder_failure   (decoder_failure[7:4]),
        .decoder_positions (decoder_positions[239:120]),
        .flip_count        (second_flip_count_d),
        .half              (second_half_d),
        .value             (second_value_d),
        .update            (second_update_d),
        .targets           (second_targets_d),
        .flips             (second_flips_d),
        .failures          (second_failures_d),
        .writeback         (second_writeback_d),
        .writeback_data    (second_data_d)
      );

      always @(posedge pipe_clk) begin
        if (reset) begin
          second_r_valid <= 1'b0;
        end else begin
          second_r_valid <= second_last_meta[0];
        end
      end

      always @(posedge pipe_clk) begin
        second_r_stream <= second_last_meta[2:1];
        second_r_block <= second_last_meta[5:3];
        second_r_word <= second_last_meta[12:6];
        second_r_flip_count <= second_flip_count_d;
        second_r_half <= second_half_d;
        second_r_value <= second_value_d;
        second_r_update <= second_update_d;
        second_r_targets <= second_targets_d;
        second_r_flips <= second_flips_d;
        second_r_failures <= second_failures_d;
        second_r_writeback <= second_writeback_d;
        for (m = 0; m < 8; m = m + 1) begin
          second_r_bank_select[m] <= {second_last_meta[2:1], second_last_meta[3]} == m[2:0];
        end
        second_r_data <= second_data_d;
      end

      assign second_push = advance && second_r_valid;
      assign second_writeback_addr = {second_r_block[1], second_r_word};
      assign second_writeback_word = {2'b00, second_r_data[4*LANE-1:3*LANE], 2'b00, second_r_data[3*LANE-1:2*LANE],
                                      2'b00, second_r_data[2*LANE-1:LANE], 2'b00, second_r_data[LANE-1:0]};

      // slot 0 first, the two words always of different streams
      assign result_push = {second_push, push};
      assign result_stream = {second_r_stream, r_stream};
      assign result_block = {second_r_block, r_block};
      assign result_word = {second_r_word, r_word};
      assign result_flip_count = {second_r_flip_count, r_flip_count};
      assign result_half = {second_r_half, r_half};
      assign result_value = {second_r_value, r_value};
      assign result_update = {second_r_update, r_update};
      assign result_targets = {second_r_targets, r_targets};
      assign result_any_flip = {second_r_flip_count != 8'd0, r_flip_count != 8'd0};
      assign result_any_update = {second_r_update != 12'd0, r_update != 12'd0};
      assign result_flips = {second_r_flips, r_flips};
      assign result_failures = {second_r_failures, r_failures};

      for (gb = 0; gb < 4; gb = gb + 1) begin : gen_pushed
        assign pushed[gb] = (push && r_stream == gb) || (second_push && second_r_stream == gb);
      end

      for (gb = 0; gb < 8; gb = gb + 1) begin : gen_writeback
        wire first_load = push && r_writeback && r_bank_select[gb];
        wire second_load = second_push && second_r_writeback && second_r_bank_select[gb];

        assign writeback_bank[gb] = first_load || second_load;
        assign writeback_bank_addr[8*gb +: 8] = second_load ? second_writeback_addr : writeback_addr;
        assign writeback_bank_word[128*gb +: 128] = second_load ? second_writeback_word : writeback_word;
      end
    end
  endgenerate

  // drain status per stream
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : gen_idle
      assign pipe_idle[gb] = inflight[gb] == 4'd0 && !bank_pending[2*gb] && !bank_pending[2*gb+1];
    end
  endgenerate

endmodule
