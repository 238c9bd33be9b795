module scheduler #(
  parameter WORDS = 1,
  parameter PAIR_TIES = 0
) (
  input              clk,
  input              reset,
  input              scan_en,

  input      [3:0]   ctrl_enable,
  input      [2:0]   passes,
  input      [63:0]  period,

  input              row0_request,
  input      [1:0]   row0_stream,
  input      [2:0]   row0_block,
  input      [10:0]  row0_extension,
  output reg         row0_done,
  output reg [1:0]   row0_action,
  input      [3:0]   arriving,
  input              arrival_done,
  input      [1:0]   arrival_stream,

  input      [3:0]   pipe_idle,
  input      [3:0]   update_idle,
  input      [15:0]  queued,

  input      [3:0]   issue,
  input              pair_parity,
  output     [3:0]   phase_valid,
  output     [3:0]   phase_parity,
  output     [11:0]  phase_block,
  output     [27:0]  phase_word,
  output     [15:0]  phase_flags,

  input      [WORDS-1:0]   result_valid,
  input      [2*WORDS-1:0] result_stream,
  input      [4*WORDS-1:0] result_flips,
  input      [3*WORDS-1:0] result_failures,

  input      [5:0]   flip_write_count,
  input      [5:0]   flip_done_count,

  output reg [3:0]   active,
  output     [3:0]   draining,
  output     [3:0]   enable_pending,

  output reg         retire_valid,
  output reg [1:0]   retire_stream,
  output reg [2:0]   retire_block,
  output reg         retire_none,
  output reg [3:0]   retire_phases,
  output reg         retire_missed,
  output reg [15:0]  retire_corrections,
  output reg [8:0]   retire_uncorrected
);

  localparam [1:0]  ACTION_ACCEPT    = 2'd0;
  localparam [1:0]  ACTION_DISABLED  = 2'd1;
  localparam [1:0]  ACTION_DUPLICATE = 2'd2;
  localparam [17:0] PHASE_CYCLES     = 18'd640;
  localparam signed [18:0] MARGIN    = 19'sd640;
  localparam [15:0] PERIOD_RESET     = 16'd5202;
  localparam [10:0] EXTENSION        = 11'd384;

  // saturating count of flips, the carry out of the low nibble only increments the rest
  function [15:0] add_flips;
    input [15:0] count;
    input [3:0]  flips;
    reg   [4:0]  low;
    begin
      low = {1'b0, count[3:0]} + {1'b0, flips};
      if (low[4] && count[15:4] == 12'hfff) begin
        add_flips = 16'hffff;
      end else begin
        add_flips = {count[15:4] + {11'd0, low[4]}, low[3:0]};
      end
    end
  endfunction

  function [2:0] count_ones;
    input [3:0] bits;
    begin
      count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
  endfunction

  // window state
  reg  [2:0]  newest [0:3];
  reg  [4:0]  unretired [0:3];
  reg  [16:0] timer [0:3];
  reg  [3:0]  phases [0:3];
  reg  [2:0]  passes_window [0:3];
  reg  [15:0] period_window [0:3];
  reg  [17:0] deadline_window [0:3];
  reg  [15:0] corrections [0:3];
  reg  [8:0]  uncorrected [0:3];
  reg  [1:0]  hold [0:3];
  reg  [18:0] budget [0:3];
  reg  [16:0] boundary_limit [0:3];
  reg  [16:0] period_extended [0:3];
  reg  [15:0] period_sampled [0:3];
  reg  [15:0] period_delayed [0:3];
  reg  [16:0] period_allowance [0:3];
  reg  [8:0]  allowance_low [0:3];
  reg  [10:0] extension [0:3];
  reg  [8:0]  deadline_low [0:3];
  reg  [2:0]  extension_high [0:3];
  reg  [17:0] period_deadline [0:3];
  reg  [18:0] budget_now [0:3];
  reg  [16:0] limit_now [0:3];
  reg  [17:0] room_alone [0:3];
  reg  [3:0]  fits;
  wire        window_load;
  wire        window_clk;

  // registered eligibility and urgency
  reg  [3:0]  eligible_q;
  reg  [3:0]  empty_q;
  reg  [3:0]  boundary_due_q;
  reg  [3:0]  urgent_q;
  reg  signed [18:0] slack_q [0:3];
  reg  [3:0]  before_q [0:3];
  reg  [1:0]  rotation;

  // running phases, at most one a stream
  reg  [3:0]  running;
  reg  [3:0]  run_parity;
  reg  [3:0]  run_second_due;
  reg  [6:0]  run_word [0:3];
  reg  [2:0]  run_block [0:3];
  reg  [3:0]  run_flags [0:3];
  reg  [3:0]  run_next_flags [0:3];
  reg  [3:0]  run_heavy;
  reg  [3:0]  heavy_due;
  reg  [3:0]  throttled;

  // parity of the next phase
  reg         parity_choice;
  reg  [2:0]  parity_delay;
  reg         parity_choice_now;
  reg  [2:0]  phases_zero;
  reg  [2:0]  phases_one;
  reg  [7:0]  words_zero;
  reg  [7:0]  words_one;
  reg  [2:0]  engine_zero;
  reg  [2:0]  engine_one;
  reg  [7:0]  left_zero [0:3];
  reg  [7:0]  left_one [0:3];
  reg  [2:0]  running_zero;
  reg  [2:0]  running_one;
  reg  [9:0]  load_zero;
  reg  [9:0]  load_one;
  reg  [9:0]  load_zero_q;
  reg  [9:0]  load_one_q;
  wire [9:0]  room_words;

  // window records
  reg  [41:0] record_entry [0:7];
  reg  [2:0]  record_write;
  reg  [2:0]  record_read;
  reg  [3:0]  record_count;
  reg         record_staged;
  reg  [41:0] record_stage;
  wire        record_load;
  wire        stage_clk;
  wire        entry_clk;
  wire        retire_clk;

  reg  [3:0]  drained;
  reg  [3:0]  settled;
  reg  [3:0]  row0_here;
  reg  [3:0]  eligible_now;
  reg  [3:0]  empty_now;
  reg  [3:0]  boundary_due_now;
  reg  signed [18:0] slack_now [0:3];
  reg  [3:0]  want;
  reg  [3:0]  empty_fire;
  reg  [3:0]  boundary_fire;
  reg  [3:0]  restart_fire;
  reg  [3:0]  refill_fire;
  reg  [3:0]  grant_fire;
  reg  [3:0]  urgent_candidate;
  reg  [3:0]  urgent_win;
  reg  [3:0]  rotation_win;
  reg  [1:0]  grant_stream;
  reg         grant_any;
  reg         grant_by_rotation;
  reg         grant_pending;
  reg  [2:0]  grant_quiet;
  reg  [WORDS-1:0]   counted_valid;
  reg  [2*WORDS-1:0] counted_stream;
  reg  [4*WORDS-1:0] counted_flips;
  reg  [3*WORDS-1:0] counted_failures;
  reg  [3:0]  stream_counted;
  reg  [3:0]  stream_flips [0:3];
  reg  [2:0]  stream_failures [0:3];
  reg  [1:0]  grant_owner;
  reg         grant_parity;
  reg         grant_b;
  reg  [4:0]  grant_window;
  reg  [1:0]  grant_present;
  reg  [3:0]  grant_first_flags;
  reg  [3:0]  grant_second_flags;
  reg         grant_rotated;
  reg  [3:0]  timer_candidate;
  reg  [2:0]  distance;
  reg  [3:0]  phase_limit;
  reg  [3:0]  remaining;
  reg  [13:0] remaining_cycles;
  reg  [1:0]  candidate;
  reg         timer_found;
  reg  [1:0]  timer_choice;
  reg         timer_boundary;
  reg  [1:0]  timer_stream;
  reg         rotation_found;
  reg  [3:0]  record_limit;
  reg  [3:0]  urgent_now;
  reg  [3:0]  before_now [0:3];

  wire        record_room;
  wire        record_ready_now;
  reg         record_ready_q;
  wire        record_ready;
  wire [41:0] record_head;
  wire [5:0]  flips_outstanding;
  wire [1:0]  record_stream;
  reg         record_push;
  reg  [41:0] record_new;
  reg         row0_seen;
  reg  [1:0]  row0_seen_stream;
  reg  [2:0]  row0_seen_block;
  wire [1:0]  row_stream;
  wire        row_settled;
  wire        row_drained;
  wire        row_active;
  wire        row_enable;
  wire [4:0]  row_unretired;
  wire        row_empty;
  reg         row0_boundary;
  reg         row0_restart;
  reg         row0_refill;
  reg         row0_shifted;
  reg         row0_boundary_now;
  reg         row0_restart_now;
  reg         row0_refill_now;
  reg         row0_done_now;
  reg         row0_overdue;
  reg         row0_owed;
  reg         row0_chain;
  reg         row0_owed_more;
  wire        row0_owed_any;
  reg  [16:0] row0_due_timer;
  reg  [16:0] row0_limit;
  reg  [17:0] row0_due_left;
  reg         number_busy_now;
  reg         number_held;
  reg  [2:0]  record_slot;
  reg  [3:0]  due_seen;
  reg  [1:0]  fire_history [0:3];
  reg  [16:0] row0_waited;
  reg         row0_overdue_now;
  reg  [1:0]  row0_action_now;

  integer     s;
  integer     j;

  // stream conditions
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      drained[s] = !running[s] && pipe_idle[s] && update_idle[s];
      settled[s] = hold[s] == 2'd0 && !(timer_boundary && timer_stream == s[1:0])
                   && !(grant_pending && grant_owner == s[1:0])
                   && !((row0_boundary || row0_restart || row0_refill) && row_stream == s[1:0]);
      row0_here[s] = (row0_request && row0_stream == s[1:0]) || (row0_seen && row0_seen_stream == s[1:0]);
    end
  end

  // cycles left after the remaining phases, and the boundary limit, both registered ahead of the timer compares
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      phase_limit = {passes_window[s], 1'b0};
      remaining = phase_limit - phases[s];
      remaining_cycles = {remaining, 9'd0} + {3'd0, remaining, 7'd0};
      budget_now[s] = {deadline_window[s][17], deadline_window[s]} - {5'd0, remaining_cycles};
      limit_now[s] = active[s] ? period_extended[s] : {1'b0, period_window[s]};
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      budget[s] <= budget_now[s];
      boundary_limit[s] <= limit_now[s];
    end
  end

  // a phase fits when the timer plus two cycles for every word left on the parity it will take stays below
  // the deadline less its own room, compared a cycle ahead against the timer before its increment
  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      room_alone[s] <= deadline_window[s] - PHASE_CYCLES;
      fits[s] <= !room_alone[s][17] && {1'b0, timer[s]} + {7'd0, room_words, 1'b0} < {1'b0, room_alone[s][16:0]};
    end
  end

  // PERIOD and its allowance are formed two cycles ahead, next to the timers, so a boundary only selects them.
  // the allowance adds in two halves, the low one from PERIOD itself in the sampling cycle, because a single
  // 17-bit ripple sum does not fit one cycle before the tree is built.
  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      period_sampled[s] <= period[16*s +: 16];
      allowance_low[s] <= {1'b0, period[16*s +: 8]} + {1'b0, period[16*s+2 +: 8]};
      period_delayed[s] <= period_sampled[s];
      period_allowance[s] <= {{1'b0, period_sampled[s][15:8]} + {3'd0, period_sampled[s][15:10]} + {8'd0, allowance_low[s][8]},
                              allowance_low[s][7:0]};
    end
  end

  // deadline of an active window, PERIOD plus its first beat's extension, added in halves like the allowance.
  // A window that a timer boundary starts takes the whole extension.
  // the beat is masked in its row0_done cycle, because a timer boundary can fire two cycles later and would
  // load the extension of a duplicate that was just discarded.
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      extension[s] = row0_request && !row0_done && row0_stream == s[1:0] ? row0_extension : EXTENSION;
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      deadline_low[s] <= {1'b0, period[16*s +: 8]} + {1'b0, extension[s][7:0]};
      extension_high[s] <= extension[s][10:8];
      period_deadline[s] <= {{2'd0, period_sampled[s][15:8]} + {{7{extension_high[s][2]}}, extension_high[s]} + {9'd0, deadline_low[s][8]},
                             deadline_low[s][7:0]};
    end
  end

  // the second set of a heavy phase with its update queue at least half full issues at its engine's rate.
  // A queue that fills in any other set is a burst that drains within a few words, so that phase stays at
  // full rate.
  always @(posedge clk) begin
    if (reset) begin
      throttled <= 4'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        throttled[s] <= (queued[4*s+3] || queued[4*s+2]) && running[s] && run_heavy[s] && !run_second_due[s];
      end
    end
  end

  // eligibility, emptiness, urgency and the boundary timer
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      slack_now[s] = budget[s] - {2'd0, timer[s]};
      eligible_now[s] = unretired[s][4:1] != 4'd0
                        && phases[s] < {passes_window[s], 1'b0}
                        && fits[s];
      empty_now[s] = phases[s][0] ? !(unretired[s][2] || unretired[s][4]) : !(unretired[s][1] || unretired[s][3]);
      boundary_due_now[s] = unretired[s] != 5'd0 && timer[s] >= boundary_limit[s];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      eligible_q <= 4'd0;
      empty_q <= 4'd0;
      boundary_due_q <= 4'd0;
      urgent_q <= 4'd0;
    end else begin
      eligible_q <= eligible_now;
      empty_q <= empty_now;
      boundary_due_q <= boundary_due_now;
      urgent_q <= urgent_now;
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      slack_q[s] <= slack_now[s];
      before_q[s] <= before_now[s];
    end
  end

  // urgency and pairwise order of slack, ties to the lower stream
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      urgent_now[s] = slack_q[s] <= MARGIN;
      for (j = 0; j < 4; j = j + 1) begin
        if (s == j) begin
          before_now[s][j] = 1'b1;
        end else if (s < j) begin
          before_now[s][j] = slack_q[s] <= slack_q[j];
        end else begin
          before_now[s][j] = slack_q[s] < slack_q[j];
        end
      end
    end
  end

  // row 0 handshake with the ingress, from a registered copy of the waiting beat
  always @(posedge clk) begin
    if (reset) begin
      row0_seen <= 1'b0;
    end else begin
      row0_seen <= row0_request && !row0_done;
    end
  end

  always @(posedge clk) begin
    row0_seen_stream <= row0_stream;
    row0_seen_block <= row0_block;
  end

  assign row_stream = row0_seen_stream;
  assign row_settled = settled[row_stream];
  assign row_drained = drained[row_stream];
  assign row_active = active[row_stream];
  assign row_enable = ctrl_enable[row_stream];
  assign row_unretired = unretired[row_stream];
  assign row_empty = row_unretired == 5'd0;

  // the decision is registered and applied a cycle later, so no second decision is taken meanwhile
  always @(*) begin
    row0_done_now = 1'b0;
    row0_action_now = ACTION_ACCEPT;
    row0_boundary_now = 1'b0;
    row0_restart_now = 1'b0;
    row0_refill_now = 1'b0;
    row0_overdue_now = 1'b0;
    distance = row0_seen_block - newest[row_stream];
    if (row0_seen && !row0_boundary && !row0_restart && !row0_refill && !row0_done) begin
      if (row0_owed_any) begin
        if (row_settled && row_drained && record_room) begin
          row0_boundary_now = 1'b1;
          row0_overdue_now = 1'b1;
        end
      end else if (!row_active) begin
        if (row_enable && row_empty) begin
          if (row_settled && row_drained && !number_held) begin
            row0_restart_now = 1'b1;
            row0_done_now = 1'b1;
          end
        end else begin
          row0_done_now = 1'b1;
          row0_action_now = ACTION_DISABLED;
        end
      end else if (row_settled && row_drained) begin
        if (!row_enable) begin
          if (row_empty || record_room) begin
            row0_boundary_now = 1'b1;
            row0_done_now = 1'b1;
            row0_action_now = ACTION_DISABLED;
          end
        end else if (row_empty) begin
          if (!number_held) begin
            row0_restart_now = 1'b1;
            row0_done_now = 1'b1;
          end
        end else if (distance == 3'd0) begin
          if (row_unretired[4]) begin
            row0_done_now = 1'b1;
            row0_action_now = ACTION_DUPLICATE;
          end else if (row0_shifted) begin
            row0_done_now = 1'b1;
          end else if (record_room && !number_held) begin
            row0_refill_now = 1'b1;
          end
        end else if (record_room && !(distance == 3'd1 && number_held)) begin
          row0_boundary_now = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      row0_done <= 1'b0;
      row0_boundary <= 1'b0;
      row0_restart <= 1'b0;
      row0_refill <= 1'b0;
      row0_overdue <= 1'b0;
    end else begin
      row0_overdue <= row0_overdue_now;
      row0_done <= row0_done_now;
      row0_boundary <= row0_boundary_now;
      row0_restart <= row0_restart_now;
      row0_refill <= row0_refill_now;
    end
  end

  // every timer boundary that fell due before the beat was taken, but waited for a drain, for record room or
  // for a block number, is owed and made ahead of the beat's own boundaries, for an active and for a draining
  // stream, also ahead of a pending disable, which the first of them then takes. Each one counts from the cycle
  // it fell due, as on the timer path. The registered compare is ignored from a boundary of the stream until two
  // cycles after it, while it still shows the old window.
  always @(posedge clk) begin
    if (reset) begin
      due_seen <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        fire_history[s] <= 2'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        fire_history[s] <= {fire_history[s][0], boundary_fire[s] || restart_fire[s] || refill_fire[s]};
        due_seen[s] <= boundary_due_q[s] && fire_history[s] == 2'd0
                       && !(boundary_fire[s] || restart_fire[s] || refill_fire[s]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset || row0_done || row0_overdue) begin
      row0_owed <= 1'b0;
    end else if (row0_request && !row0_seen) begin
      row0_owed <= due_seen[row0_stream] && !(timer_boundary && timer_stream == row0_stream);
    end
  end

  // the timer of the stream as it stood when the beat reached the scheduler, less the limit of each owed boundary
  // made since. That is two cycles after the cycle the first owed compare read, so another boundary is owed while
  // it exceeds the limit of the window that is left by two or more. The limit and the difference are registered
  // on the way, from the limit's source, so that the compare is fresh when the stream has settled.
  always @(posedge clk) begin
    row0_limit <= limit_now[row0_stream];
    row0_due_left <= {1'b0, row0_due_timer} - {1'b0, row0_limit};
  end

  always @(posedge clk) begin
    if (row0_request && !row0_seen) begin
      row0_due_timer <= timer[row0_stream];
    end else if (row0_overdue) begin
      row0_due_timer <= row0_due_left[16:0];
    end
  end

  always @(posedge clk) begin
    if (reset || row0_done || (row0_boundary && !row0_overdue) || row0_refill) begin
      row0_chain <= 1'b0;
    end else if (row0_overdue) begin
      row0_chain <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      row0_owed_more <= 1'b0;
    end else begin
      row0_owed_more <= row0_chain && !row0_overdue && row_unretired != 5'd0
                        && !row0_due_left[17] && row0_due_left[16:1] != 16'd0;
    end
  end

  // until the stream has settled after an owed boundary, the next one is not known yet, and the beat waits
  assign row0_owed_any = row0_owed || row0_owed_more || (row0_chain && !row_settled);

  // the window of a first beat starts when the beat is taken, so its time waiting for a drain counts on the timer.
  // The count starts at 3 because the beat was taken two cycles before row0_seen rose and the timer loads it a
  // cycle after the boundary. In the same way a timer boundary held back by a drain or by record room keeps its
  // overshoot, and the next timer counts from the cycle in which the compare first showed it due.
  always @(posedge clk) begin
    if (reset || !row0_seen) begin
      row0_waited <= 17'd3;
    end else if (row0_waited != 17'h1ffff) begin
      row0_waited <= row0_waited + 17'd1;
    end
  end

  // set once a boundary is made for the waiting beat, after which d = 0 with age 3 empty means the block is due, not late
  always @(posedge clk) begin
    if (reset || row0_done) begin
      row0_shifted <= 1'b0;
    end else if ((row0_boundary && !row0_overdue) || row0_refill) begin
      row0_shifted <= 1'b1;
    end
  end

  always @(posedge clk) begin
    row0_action <= row0_action_now;
  end

  // timer boundaries are chosen a cycle ahead, one a cycle, and none next to a row 0 boundary
  always @(*) begin
    timer_found = 1'b0;
    timer_choice = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
      timer_candidate[s] = settled[s] && drained[s] && !row0_here[s] && !arriving[s]
                           && boundary_due_q[s] && record_room;
    end
    if (!row0_boundary && !row0_boundary_now && !row0_refill && !row0_refill_now) begin
      for (s = 0; s < 4; s = s + 1) begin
        if (!timer_found && timer_candidate[s]) begin
          timer_found = 1'b1;
          timer_choice = s[1:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      timer_boundary <= 1'b0;
    end else begin
      timer_boundary <= timer_found;
    end
  end

  always @(posedge clk) begin
    timer_stream <= timer_choice;
  end

  always @(*) begin
    boundary_fire = 4'd0;
    restart_fire = 4'd0;
    refill_fire = 4'd0;
    if (row0_boundary) begin
      boundary_fire[row_stream] = 1'b1;
    end
    if (row0_restart) begin
      restart_fire[row_stream] = 1'b1;
    end
    if (row0_refill) begin
      refill_fire[row_stream] = 1'b1;
    end
    if (timer_boundary) begin
      boundary_fire[timer_stream] = 1'b1;
    end
  end

  // phase grants
  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      want[s] = settled[s] && drained[s] && !row0_here[s] && !arriving[s]
                && eligible_q[s] && !empty_q[s];
      empty_fire[s] = settled[s] && drained[s] && !row0_here[s] && !arriving[s]
                      && eligible_q[s] && empty_q[s];
      urgent_candidate[s] = want[s] && urgent_q[s];
    end
    for (s = 0; s < 4; s = s + 1) begin
      urgent_win[s] = urgent_candidate[s];
      for (j = 0; j < 4; j = j + 1) begin
        if (j != s && urgent_candidate[j] && !before_q[s][j]) begin
          urgent_win[s] = 1'b0;
        end
      end
    end
    rotation_win = 4'd0;
    rotation_found = 1'b0;
    for (j = 0; j < 4; j = j + 1) begin
      candidate = rotation + j[1:0];
      if (!rotation_found && want[candidate]) begin
        rotation_found = 1'b1;
        rotation_win[candidate] = 1'b1;
      end
    end
    grant_any = grant_quiet == 3'd0 && want != 4'd0;
    grant_by_rotation = urgent_candidate == 4'd0;
    grant_fire = 4'd0;
    if (grant_any) begin
      grant_fire = grant_by_rotation ? rotation_win : urgent_win;
    end
    grant_stream = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
      if (grant_fire[s]) begin
        grant_stream = s[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      rotation <= 2'd0;
    end else if (grant_pending && grant_rotated) begin
      rotation <= grant_owner + 2'd1;
    end
  end

  // the grant is registered and the phase loads a cycle later.
  // the room of a grant is formed from the running phases three cycles before it, so the next grant waits
  // until the last one is running there.
  always @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
      grant_quiet <= 3'd0;
    end else begin
      grant_pending <= grant_any;
      if (grant_any) begin
        grant_quiet <= 3'd4;
      end else if (grant_quiet != 3'd0) begin
        grant_quiet <= grant_quiet - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    grant_owner <= grant_stream;
    grant_rotated <= grant_by_rotation;
  end

  // results are counted a cycle late, still ahead of any boundary, which is applied a cycle after its decision
  always @(posedge clk) begin
    if (reset) begin
      counted_valid <= {WORDS{1'b0}};
    end else begin
      counted_valid <= result_valid;
    end
  end

  always @(posedge clk) begin
    counted_stream <= result_stream;
    counted_flips <= result_flips;
    counted_failures <= result_failures;
  end

  // two results of a cycle are always of different streams
  generate
    if (WORDS == 1) begin : gen_single_count
      always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
          stream_counted[s] = counted_valid && counted_stream == s[1:0];
          stream_flips[s] = counted_flips;
          stream_failures[s] = counted_failures;
        end
      end
    end else begin : gen_pair_count
      integer m;

      always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
          stream_counted[m] = (counted_valid[0] && counted_stream[1:0] == m[1:0])
                              || (counted_valid[1] && counted_stream[3:2] == m[1:0]);
          if (counted_valid[1] && counted_stream[3:2] == m[1:0]) begin
            stream_flips[m] = counted_flips[7:4];
            stream_failures[m] = counted_failures[5:3];
          end else begin
            stream_flips[m] = counted_flips[3:0];
            stream_failures[m] = counted_failures[2:0];
          end
        end
      end
    end
  endgenerate

  // per stream window state
  always @(posedge clk) begin
    if (reset) begin
      active <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        newest[s] <= 3'd0;
        unretired[s] <= 5'd0;
        timer[s] <= 17'd0;
        phases[s] <= 4'd0;
        corrections[s] <= 16'd0;
        uncorrected[s] <= 9'd0;
        hold[s] <= 2'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (boundary_fire[s] || restart_fire[s] || refill_fire[s]) begin
          if ((timer_boundary && timer_stream == s[1:0]) || (row0_overdue && row_stream == s[1:0])) begin
            timer[s] <= timer[s] - boundary_limit[s] + 17'd1;
          end else begin
            timer[s] <= row0_waited;
          end
          phases[s] <= 4'd0;
          corrections[s] <= 16'd0;
          uncorrected[s] <= 9'd0;
          hold[s] <= 2'd3;
          if (boundary_fire[s]) begin
            newest[s] <= newest[s] + 3'd1;
            unretired[s] <= {1'b0, unretired[s][4:1]};
            active[s] <= active[s] && ctrl_enable[s];
          end else if (refill_fire[s]) begin
            active[s] <= active[s] && ctrl_enable[s];
          end else begin
            newest[s] <= row0_seen_block;
            unretired[s] <= 5'd0;
            active[s] <= 1'b1;
          end
        end else begin
          if (timer[s] != 17'h1ffff) begin
            timer[s] <= timer[s] + 17'd1;
          end
          if (hold[s] != 2'd0) begin
            hold[s] <= hold[s] - 2'd1;
          end
          if ((grant_pending && grant_owner == s[1:0]) || empty_fire[s]) begin
            phases[s] <= phases[s] + 4'd1;
            hold[s] <= 2'd3;
            if (!phases[s][0]) begin
              uncorrected[s] <= 9'd0;
            end
          end
          if (arrival_done && arrival_stream == s[1:0]) begin
            unretired[s][4] <= 1'b1;
            hold[s] <= 2'd3;
          end
          if (stream_counted[s]) begin
            corrections[s] <= add_flips(corrections[s], stream_flips[s]);
            uncorrected[s] <= uncorrected[s] + {6'd0, stream_failures[s]};
          end
        end
      end
    end
  end

  // window limits, loaded only at a boundary, restart or refill
  assign window_load = row0_boundary || row0_restart || row0_refill || timer_boundary;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        passes_window[s] <= 3'd2;
        period_window[s] <= PERIOD_RESET;
        deadline_window[s] <= {2'd0, PERIOD_RESET};
        period_extended[s] <= {1'b0, PERIOD_RESET} + {3'd0, PERIOD_RESET[15:2]};
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (boundary_fire[s] || restart_fire[s] || refill_fire[s]) begin
          passes_window[s] <= passes == 3'd0 ? 3'd1 : passes;
          period_window[s] <= period_delayed[s];
          if (restart_fire[s] || (active[s] && ctrl_enable[s])) begin
            deadline_window[s] <= period_deadline[s];
          end else begin
            deadline_window[s] <= {2'd0, period_delayed[s]};
          end
          period_extended[s] <= period_allowance[s];
        end
      end
    end
  end

  assign draining[0] = !active[0] && unretired[0] != 5'd0;
  assign draining[1] = !active[1] && unretired[1] != 5'd0;
  assign draining[2] = !active[2] && unretired[2] != 5'd0;
  assign draining[3] = !active[3] && unretired[3] != 5'd0;
  assign enable_pending = ctrl_enable & ~active;

  // parity choice, fewer full rate phases, then fewer words left at full rate, then fewer throttled phases.
  // With PAIR_TIES a tie of running full rate phases goes to the parity of the last pair instead, where a
  // second phase lets the pair stay without an idle decoder.
  // a stream that waits for a grant runs no phase, so a tie of counts that matters is one phase on each
  // parity or none. The words left (less one) are therefore ORed per parity rather than added. A heavy
  // phase A counts only the words of its first set, because its engine holds it back from the second on.
  always @(*) begin
    phases_zero = count_ones(running & ~throttled & ~run_parity);
    phases_one = count_ones(running & ~throttled & run_parity);
    engine_zero = count_ones(running & throttled & ~run_parity);
    engine_one = count_ones(running & throttled & run_parity);
    words_zero = 8'd0;
    words_one = 8'd0;
    for (s = 0; s < 4; s = s + 1) begin
      if (running[s] && !throttled[s] && !run_parity[s]) begin
        words_zero = words_zero | {run_second_due[s] && !run_heavy[s], ~run_word[s]};
      end
      if (running[s] && !throttled[s] && run_parity[s]) begin
        words_one = words_one | {run_second_due[s] && !run_heavy[s], ~run_word[s]};
      end
    end
    if (phases_zero != phases_one) begin
      parity_choice_now = phases_one < phases_zero;
    end else if (PAIR_TIES && phases_zero != 3'd0) begin
      parity_choice_now = pair_parity;
    end else if (words_zero != words_one) begin
      parity_choice_now = words_one < words_zero;
    end else begin
      parity_choice_now = engine_one < engine_zero;
    end

  end

  // every word left on a parity, throttled phases included, since an older phase issues first.
  // Each phase gives its words left less one, so the number of phases is added back, and the terms are
  // added in pairs to keep the adders shallow.
  // the phase counts are summed in the loop rather than by count_ones, because one elaborator drove the
  // function's argument from both calls in this block
  always @(*) begin
    running_zero = 3'd0;
    running_one = 3'd0;
    for (s = 0; s < 4; s = s + 1) begin
      left_zero[s] = 8'd0;
      left_one[s] = 8'd0;
      if (running[s] && !run_parity[s]) begin
        left_zero[s] = {run_second_due[s], ~run_word[s]};
        running_zero = running_zero + 3'd1;
      end
      if (running[s] && run_parity[s]) begin
        left_one[s] = {run_second_due[s], ~run_word[s]};
        running_one = running_one + 3'd1;
      end
    end
    load_zero = ({2'd0, left_zero[0]} + {2'd0, left_zero[1]}) + ({2'd0, left_zero[2]} + {2'd0, left_zero[3]})
                + {7'd0, running_zero};
    load_one = ({2'd0, left_one[0]} + {2'd0, left_one[1]}) + ({2'd0, left_one[2]} + {2'd0, left_one[3]})
               + {7'd0, running_one};
  end

  // the grant takes the parity that its room was formed for, from the same cycle, and grants wait until the
  // last one runs there. Both loads are registered and the registered choice selects one, so that the
  // parity decision does not feed the adders in the same cycle.
  always @(posedge clk) begin
    load_zero_q <= load_zero;
    load_one_q <= load_one;
    parity_delay <= {parity_delay[1:0], parity_choice_now};
    parity_choice <= parity_delay[2];
  end

  assign room_words = parity_delay[0] ? load_one_q : load_zero_q;

  // set context of a new phase, ages phase_b and phase_b + 2
  always @(*) begin
    grant_parity = parity_choice;
    grant_b = phases[grant_owner][0];
    grant_window = unretired[grant_owner];
    if (grant_b) begin
      grant_present = {grant_window[4], grant_window[2]};
      grant_first_flags = {grant_window[3], grant_window[1], 1'b1, 1'b0};
      grant_second_flags = {1'b0, grant_window[3], 1'b1, 1'b0};
    end else begin
      grant_present = {grant_window[3], grant_window[1]};
      grant_first_flags = {grant_window[2], grant_window[0], 1'b0, 1'b1};
      grant_second_flags = {grant_window[4], grant_window[2], 1'b1, 1'b0};
    end
  end

  // a block that arrives makes the next phase A heavy, because it decodes the set of age 2 with its crossing
  // set present for the first time
  always @(posedge clk) begin
    if (reset) begin
      heavy_due <= 4'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (boundary_fire[s] || restart_fire[s] || refill_fire[s]) begin
          heavy_due[s] <= 1'b0;
        end else if (arrival_done && arrival_stream == s[1:0]) begin
          heavy_due[s] <= 1'b1;
        end else if (grant_pending && grant_owner == s[1:0] && !grant_b) begin
          heavy_due[s] <= 1'b0;
        end
      end
    end
  end

  // running phases
  always @(posedge clk) begin
    if (reset) begin
      running <= 4'd0;
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (grant_pending && grant_owner == s[1:0]) begin
          running[s] <= 1'b1;
        end else if (issue[s] && run_word[s] == 7'd127 && !run_second_due[s]) begin
          running[s] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (grant_pending && grant_owner == s[1:0]) begin
        run_parity[s] <= grant_parity;
        run_second_due[s] <= grant_present == 2'b11;
        run_word[s] <= 7'd0;
        run_block[s] <= newest[s] + 3'd5 + {1'b0, !grant_present[0], grant_b};
        run_flags[s] <= grant_present[0] ? grant_first_flags : grant_second_flags;
        run_next_flags[s] <= grant_second_flags;
        run_heavy[s] <= heavy_due[s] && !grant_b && grant_window[3] && grant_window[4];
      end else if (issue[s]) begin
        run_word[s] <= run_word[s] + 7'd1;
        if (run_word[s] == 7'd127) begin
          run_second_due[s] <= 1'b0;
          run_block[s] <= run_block[s] + 3'd2;
          run_flags[s] <= run_next_flags[s];
        end
      end
    end
  end

  genvar gs;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : gen_phase_out
      assign phase_block[3*gs +: 3] = run_block[gs];
      assign phase_word[7*gs +: 7] = run_word[gs];
      assign phase_flags[4*gs +: 4] = run_flags[gs];
    end
  endgenerate

  assign phase_valid = running;
  assign phase_parity = run_parity;

  // window record at a boundary of a window that held a block
  assign record_load = row0_boundary || row0_refill || timer_boundary;
  assign record_room = record_count + {3'd0, record_staged} + {3'd0, record_load} < 4'd8;

  // one boundary at most a cycle makes a record, so its stream is taken straight from the decision
  assign record_stream = timer_boundary ? timer_stream : row_stream;

  always @(*) begin
    record_push = record_load && unretired[record_stream] != 5'd0;
    record_limit = {passes_window[record_stream], 1'b0};
    record_new[41:40] = record_stream;
    record_new[39:37] = newest[record_stream] + 3'd4;
    record_new[36] = row0_refill || !unretired[record_stream][0];
    record_new[35:32] = phases[record_stream];
    record_new[31] = phases[record_stream] < record_limit && unretired[record_stream][4:1] != 4'd0;
    record_new[30:15] = corrections[record_stream];
    record_new[14:6] = uncorrected[record_stream];
    record_new[5:0] = flip_write_count;
  end

  assign record_head = record_entry[record_read];
  assign flips_outstanding = flip_done_count - record_head[5:0];
  assign record_ready_now = record_count != 4'd0 && !flips_outstanding[5];

  // readiness is registered, so a release is followed by one idle cycle while it settles for the next head
  always @(posedge clk) begin
    if (reset) begin
      record_ready_q <= 1'b0;
    end else begin
      record_ready_q <= record_ready_now && !record_ready;
    end
  end

  assign record_ready = record_ready_q;

  // a block enters the window only once no record of an earlier block of its stream with its number waits, so
  // a flip always names the oldest block of its stream and number that the window buffer holds. The beat's
  // restart, refill or last boundary waits for such a record to leave.
  always @(*) begin
    number_busy_now = 1'b0;
    for (j = 0; j < 8; j = j + 1) begin
      record_slot = j[2:0] - record_read;
      if ({1'b0, record_slot} < record_count && !record_entry[j][36]
          && record_entry[j][41:40] == row0_stream && record_entry[j][39:37] == row0_block) begin
        number_busy_now = 1'b1;
      end
    end
    if (record_staged && !record_stage[36] && record_stage[41:40] == row0_stream && record_stage[39:37] == row0_block) begin
      number_busy_now = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      number_held <= 1'b0;
    end else begin
      number_held <= number_busy_now;
    end
  end

  // staged for a cycle on the way into the queue
  always @(posedge clk) begin
    if (reset) begin
      record_staged <= 1'b0;
    end else begin
      record_staged <= record_push;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (record_load || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (record_push) begin
      record_stage <= record_new;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (record_staged || reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (record_staged) begin
      record_entry[record_write] <= record_stage;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else begin
      if (record_staged) begin
        record_write <= record_write + 3'd1;
      end
      if (record_ready) begin
        record_read <= record_read + 3'd1;
      end
      record_count <= record_count + {3'd0, record_staged} - {3'd0, record_ready};
    end
  end

  // retire port
  always @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= record_ready;
    end
  end

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (record_ready || reset),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always @(posedge retire_clk) begin
    if (record_ready) begin
      retire_stream <= record_head[41:40];
      retire_block <= record_head[39:37];
      retire_none <= record_head[36];
      retire_phases <= record_head[35:32];
      retire_missed <= record_head[31];
      retire_corrections <= record_head[30:15];
      retire_uncorrected <= record_head[14:6];
    end
  end

endmodule
