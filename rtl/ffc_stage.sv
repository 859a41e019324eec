// Correction stage: boundary, vertical and horizontal pair steps on one line of a stripe.
module ffc_stage
  import ffc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        boundary_west,
  input  logic        boundary_east,
  input  logic [11:0] cfg_threshold_h,
  input  logic [11:0] cfg_threshold_v,

  // LINE CONTROL
  input  logic        start,                // column 0 arrives in the next cycle
  input  logic        arriving,             // a row arrives in this line
  input  logic [10:0] arriving_number,
  input  logic        arriving_first,
  output logic        start_out,
  output logic        emitting,             // a row leaves in this line, valid from start_out
  output logic [10:0] emitted_number,
  output logic        emitted_first,

  // ARRIVING ROW
  input  logic [11:0] in_value,
  input  logic [11:0] in_preview,
  input  logic [11:0] in_share,
  input  logic        in_preview_valid,
  input  logic        in_right,
  input  logic        in_down,
  input  logic        in_left,

  // EMITTED ROW
  output logic        out_valid,
  output logic        out_line,
  output logic [11:0] out_value,
  output logic [11:0] out_preview,
  output logic [11:0] out_share,
  output logic        out_preview_valid,
  output logic        out_right,
  output logic        out_down,
  output logic        out_left,

  // BOUNDARY EXCHANGE
  output logic [11:0] edge_west_value,
  output logic [11:0] edge_west_up,
  output logic [11:0] edge_west_down,
  output logic [11:0] edge_east_value,
  output logic [11:0] edge_east_up,
  output logic [11:0] edge_east_down,
  input  logic        boundary_go,
  input  logic [11:0] neighbour_west_value,
  input  logic [11:0] neighbour_west_up,
  input  logic [11:0] neighbour_west_down,
  input  logic [11:0] neighbour_east_value,
  input  logic [11:0] neighbour_east_up,
  input  logic [11:0] neighbour_east_down
);

  // Every term is a room or a difference of 12-bit values, within 2 * 4095 either way,
  // so 14 bits hold it exactly. Operands on the way to a term may wrap.
  localparam int W = 14;
  localparam int LAST = COLUMNS - 1;
  localparam int STORED = 4;                // leading columns held in flip-flops

  typedef logic signed [W-1:0] term_t;
  typedef logic [6:0][6:0] order_t;
  typedef struct packed {
    term_t up;
    term_t down;
  } rooms_t;

  typedef struct packed {
    logic [11:0] value;
    logic [11:0] budget;
    logic        right;
    logic        down;
    logic        left;
  } pixel_t;

  // ARITHMETIC

  // Rooms up and down of a pixel against one neighbour. The limit is never negative, so the
  // signs of the two near terms decide both maxima and no comparator is needed.
  function automatic rooms_t select_rooms(input term_t rise, input term_t fall,
                                          input term_t near_up, input term_t near_down);
    rooms_t result;
    if (near_down < 0) result.up = rise <<< 1;
    else result.up = (near_up < 0) ? '0 : near_up;
    if (near_up < 0) result.down = fall <<< 1;
    else result.down = (near_down < 0) ? '0 : near_down;
    return result;
  endfunction

  function automatic rooms_t rooms(input logic [11:0] pixel, input logic [11:0] neighbour,
                                   input logic [11:0] limit);
    term_t rise;
    term_t fall;
    rise = term_t'(neighbour) - term_t'(pixel);
    fall = term_t'(pixel) - term_t'(neighbour);
    return select_rooms(rise, fall, term_t'(limit) + rise, term_t'(limit) + fall);
  endfunction

  function automatic term_t least(input term_t a, input term_t b);
    return (a < b) ? a : b;
  endfunction

  // One comparator serves each pair of terms. With ascending clear the order is reversed, for
  // terms held negated, and ties fall to the higher index. Either way the order is total.
  function automatic order_t rank(input term_t t [7], input logic ascending);
    order_t below;                          // term i orders before term j
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        below[i][j] = (t[i] <= t[j]) == ascending;
        below[j][i] = !below[i][j];
      end
      below[i][i] = 1'b0;
    end
    return below;
  endfunction

  // Minimum over groups, each group the maximum of its enabled terms. Exactly one term wins.
  function automatic logic [6:0] choose(input order_t below, input logic [6:0] enable, input int group [7]);
    logic [6:0] win;
    logic       covered;
    logic       present;
    for (int i = 0; i < 7; i++) begin
      win[i] = enable[i];
      for (int g = 0; g < 5; g++) begin
        covered = 1'b0;
        present = 1'b0;
        for (int j = 0; j < 7; j++) begin
          if (group[j] == g && enable[j] && j != i) begin
            present = 1'b1;
            covered = covered | below[i][j];
            if (g == group[i] && below[i][j]) win[i] = 1'b0;
          end
        end
        if (g != group[i] && present && !covered) win[i] = 1'b0;
      end
    end
    return win;
  endfunction

  function automatic term_t merge(input term_t t [7], input logic [6:0] win);
    term_t result;
    result = '0;
    for (int i = 0; i < 7; i++) begin
      if (win[i]) result = result | t[i];
    end
    return result;
  endfunction

  localparam int VERTICAL_GROUP [7] = '{0, 1, 1, 2, 2, 3, 3};
  localparam int HORIZONTAL_GROUP [7] = '{0, 1, 2, 3, 3, 4, 4};
  localparam int LIMIT_GROUP [7] = '{0, 1, 2, 2, 3, 3, 4};

  // SETTINGS

  // The settings change only between fields, so each unit takes its own copy a cycle late.
  logic [11:0] threshold_h;
  logic [11:0] threshold_v;
  term_t       th;
  term_t       tv;

  always_ff @(posedge clk) begin
    threshold_h <= cfg_threshold_h;
    threshold_v <= cfg_threshold_v;
  end

  assign th = term_t'(threshold_h);
  assign tv = term_t'(threshold_v);

  // LINE TIMING

  logic [8:0]  phase;
  logic [8:0]  step_count;
  logic        held_valid;
  logic        arriving_line;
  logic        preview_line;
  logic [10:0] held_number;
  logic        held_first;

  assign step_count = start ? 9'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '1;
      held_valid <= 1'b0;
      emitting <= 1'b0;
      arriving_line <= 1'b0;
      preview_line <= 1'b0;
      held_number <= '0;
      held_first <= 1'b0;
      emitted_number <= '0;
      emitted_first <= 1'b0;
      start_out <= 1'b0;
    end else begin
      if (step_count != '1) phase <= step_count + 9'd1;
      if (start) begin
        emitting <= held_valid;
        emitted_number <= held_number;
        emitted_first <= held_first;
        held_valid <= arriving;
        held_number <= arriving_number;
        held_first <= arriving_first;
        arriving_line <= arriving;
      end
      if (step_count == 9'd1) preview_line <= in_preview_valid;
      start_out <= (step_count == 9'd1);
    end
  end

  // HELD ROW STORAGE

  pixel_t      stored [STORED];
  pixel_t      last_column;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [8:0]  write_address;
  pixel_t      write_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= step_count <= 9'(LAST - 1 - STORED);
      read_address <= step_count + 9'(STORED);
    end
  end

  ffc_sram_2p u_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({5'd0, write_pixel}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // HELD ROW WINDOW, column c in cycle c

  pixel_t      next_pixel;
  pixel_t      this_pixel;
  pixel_t      this_pixel_q;
  term_t       this_up_q;                   // threshold less the value of this_pixel_q
  term_t       this_down_q;                 // threshold plus the value of this_pixel_q
  logic [11:0] prior_value;
  logic        window_stored;               // source of the next column, decided a cycle ahead
  logic [1:0]  window_index;
  logic        window_last;
  logic        window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stored <= 1'b0;
      window_index <= '0;
      window_last <= 1'b0;
      window_end <= 1'b0;
    end else begin
      window_stored <= step_count < 9'(STORED - 2);
      window_index <= step_count[1:0] + 2'd2;
      window_last <= step_count == 9'(LAST - 2);
      window_end <= step_count == 9'(LAST - 1);
    end
  end

  always_comb begin
    if (start) next_pixel = stored[1];
    else if (window_stored) next_pixel = stored[window_index];
    else if (window_last) next_pixel = last_column;
    else next_pixel = read_word[26:0];
    this_pixel = start ? stored[0] : this_pixel_q;
  end

  always_ff @(posedge clk) begin
    this_pixel_q <= next_pixel;
    this_up_q <= th - term_t'(next_pixel.value);
    this_down_q <= th + term_t'(next_pixel.value);
    prior_value <= this_pixel.value;
  end

  // HELD ROW TERMS

  logic        e_live;
  logic [8:0]  e_column;
  pixel_t      e_pixel;
  logic [11:0] e_limit_up;
  logic [11:0] e_limit_down;
  term_t       e_s1_up, e_s1_down, e_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) e_live <= 1'b0;
    else e_live <= (step_count <= 9'(LAST));
  end

  // The threshold is taken into the near terms a cycle ahead, so one adder follows the window.
  always_ff @(posedge clk) begin
    rooms_t right;
    term_t  this_up;
    term_t  this_down;
    term_t  next;
    term_t  room_up;
    term_t  room_down;
    term_t  difference;
    this_up = start ? th - term_t'(stored[0].value) : this_up_q;
    this_down = start ? th + term_t'(stored[0].value) : this_down_q;
    next = term_t'(next_pixel.value);
    right = select_rooms(next - term_t'(this_pixel.value), term_t'(this_pixel.value) - next,
                         this_up + next, this_down - next);
    room_up = term_t'(this_pixel.budget);
    room_down = term_t'(this_pixel.budget);
    if (!window_end) begin
      room_up = least(room_up, right.up);
      room_down = least(room_down, right.down);
    end
    difference = term_t'(prior_value) - term_t'(this_pixel.value);
    e_column <= step_count;
    e_pixel <= this_pixel;
    e_limit_up <= room_up[11:0];
    e_limit_down <= room_down[11:0];
    e_s1_up <= th + difference;
    e_s1_down <= difference - th;
    e_s2 <= difference <<< 1;
  end

  // VERTICAL STEP TERMS, arriving column c

  // Each term is held in the sense of the held pixel's move, negated when that pixel moves
  // down, so the loop below adds the last signed move without first turning it around.
  logic        p_live;
  logic [8:0]  p_column;
  /* verilator lint_off UNUSEDSIGNAL */
  pixel_t      p_pixel;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] p_arriving;
  logic [11:0] p_preview;
  logic [11:0] p_share;
  logic        p_right, p_down, p_left;
  logic        p_upward;
  logic [11:0] p_reserve;
  term_t       p_base [7];
  logic [11:0] arriving_prior;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) p_live <= 1'b0;
    else p_live <= e_live;
  end

  always_ff @(posedge clk) begin
    term_t      held;
    term_t      value;
    term_t      difference;
    term_t      spare;
    term_t      excess;
    term_t      limit;
    term_t      below;
    term_t      terms [7];
    term_t      across;
    order_t     order;
    logic [6:0] win;
    logic       upward;
    logic       allowed;
    held = term_t'(e_pixel.value);
    value = term_t'(in_value);
    difference = value - held;
    upward = difference > 0;

    // own limit, negated for a downward move like the loop terms
    excess = upward ? difference - tv : -difference - tv;
    spare = upward ? tv - difference : tv + difference;
    below = term_t'(in_preview) - value;
    terms[0] = upward ? excess >>> 1 : (difference + tv + 1) >>> 1;
    terms[1] = upward ? term_t'(e_limit_up) : -term_t'(e_limit_down);
    terms[2] = upward ? term_t'(in_share) - below : -term_t'(in_share) - below;
    terms[3] = -(below <<< 1);
    for (int i = 4; i < 7; i++) terms[i] = '0;
    order = rank(terms, upward);
    win = choose(order, {3'b000, {2{in_preview_valid}}, 2'b11}, LIMIT_GROUP);
    limit = merge(terms, win);
    allowed = emitting && arriving_line && e_pixel.down
           && !(e_column == 9'd0 && boundary_west) && !(e_column == 9'(LAST) && boundary_east);
    if (!(allowed && excess > 0 && (upward ? limit > 0 : limit < 0))) limit = '0;
    across = term_t'(arriving_prior) - value;

    // loop terms less the moves still to come
    p_base[0] <= limit;
    p_base[1] <= upward ? e_s1_up : e_s1_down;
    p_base[2] <= e_s2;
    p_base[3] <= upward ? th - across : -th - across;
    p_base[4] <= -(across <<< 1);
    p_base[5] <= upward ? th + value : value - th;
    p_base[6] <= value <<< 1;

    arriving_prior <= in_value;
    p_column <= e_column;
    p_pixel <= e_pixel;
    p_arriving <= in_value;
    p_preview <= in_preview;
    p_share <= in_share;
    p_right <= in_right;
    p_down <= in_down;
    p_left <= in_left;
    p_upward <= upward;
    p_reserve <= (spare < 0) ? 12'd0 : 12'(spare >>> 1);
  end

  // VERTICAL STEP LOOP

  term_t       loop_move;                   // last held move, positive upward
  term_t       vertical_move;
  logic        vertical_moved;
  logic [11:0] held_moved;
  logic [11:0] arriving_moved;

  always_comb begin
    term_t      terms [7];
    term_t      held_terms [7];
    term_t      arriving_terms [7];
    logic [6:0] win;
    logic [6:0] positive;
    terms[0] = p_base[0];
    terms[1] = p_base[1] + loop_move;
    terms[2] = p_base[2] + (loop_move <<< 1);
    terms[3] = p_base[3] + loop_move;
    terms[4] = p_base[4] + (loop_move <<< 1);
    terms[5] = p_base[5] - term_t'(in_value);
    terms[6] = p_base[6] - (term_t'(in_value) <<< 1);
    for (int i = 0; i < 7; i++) begin
      held_terms[i] = term_t'(p_pixel.value) + terms[i];
      arriving_terms[i] = term_t'(p_arriving) - terms[i];
      positive[i] = p_upward ? terms[i] > 0 : terms[i] < 0;
    end
    win = choose(rank(terms, p_upward), {{2{p_column != 9'(LAST)}}, {4{p_column != 9'd0}}, 1'b1},
                 VERTICAL_GROUP);
    vertical_moved = |(win & positive);
    vertical_move = vertical_moved ? merge(terms, win) : '0;
    held_moved = vertical_moved ? 12'(merge(held_terms, win)) : p_pixel.value;
    arriving_moved = vertical_moved ? 12'(merge(arriving_terms, win)) : p_arriving;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_move <= '0;
      out_valid <= 1'b0;
      out_line <= 1'b0;
    end else begin
      loop_move <= p_live ? vertical_move : '0;
      out_valid <= p_live && emitting;
      out_line <= p_live && emitting && p_column == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= held_moved;
    out_preview <= arriving_moved;
    out_share <= vertical_moved ? threshold_v : threshold_v - p_reserve;
    out_right <= p_pixel.right;
    out_down <= p_pixel.down;
    out_left <= p_pixel.left;
  end

  assign out_preview_valid = arriving_line;

  // ARRIVING ROW AFTER THE VERTICAL STEP, column j in cycle j + 3

  typedef struct packed {
    logic        live;
    logic [8:0]  column;
    logic [11:0] value;
    logic [11:0] budget;
    logic [11:0] preview;
    logic [11:0] share;
    logic        right;
    logic        down;
    logic        left;
  } moved_t;

  moved_t moved [3];

  always_ff @(posedge clk) begin
    moved[0].live <= p_live;
    moved[0].column <= p_column;
    moved[0].value <= arriving_moved;
    moved[0].budget <= !emitting ? 12'hfff : vertical_moved ? 12'd0 : p_reserve;
    moved[0].preview <= p_preview;
    moved[0].share <= p_share;
    moved[0].right <= p_right;
    moved[0].down <= p_down;
    moved[0].left <= p_left;
    moved[1] <= moved[0];
    moved[2] <= moved[1];
  end

  // HORIZONTAL STEP TERMS, pair (p, p + 1) with p in moved[2]

  moved_t      h1_pixel;
  logic [11:0] h1_next_value;
  logic [11:0] h1_next_budget;
  term_t       h1_right_up, h1_right_down, h1_below_up, h1_below_down;

  // The right pixel moves against the left one, so its down room limits an upward pair.
  always_ff @(posedge clk) begin
    rooms_t right;
    rooms_t below;
    right = rooms(moved[1].value, moved[0].value, threshold_h);
    below = rooms(moved[1].value, moved[1].preview, moved[1].share);
    h1_pixel <= moved[2];
    h1_next_value <= moved[1].value;
    h1_next_budget <= moved[1].budget;
    if (moved[1].column == 9'(LAST)) begin
      h1_right_up <= term_t'(12'hfff);
      h1_right_down <= term_t'(12'hfff);
    end else begin
      h1_right_up <= right.down;
      h1_right_down <= right.up;
    end
    if (preview_line) begin
      h1_below_up <= below.down;
      h1_below_down <= below.up;
    end else begin
      h1_below_up <= term_t'(12'hfff);
      h1_below_down <= term_t'(12'hfff);
    end
  end

  moved_t h2_pixel;
  logic   h2_step;
  term_t  h2_limit_up, h2_limit_down;
  term_t  h2_budget, h2_budget_down;
  term_t  h2_across;
  term_t  h2_excess_up, h2_excess_down;
  term_t  h2_below_up, h2_below_down, h2_below_twice;

  // Terms of the down direction are held negated, see the loop.
  always_ff @(posedge clk) begin
    logic  on_edge;
    term_t across;
    term_t below;
    across = term_t'(h1_pixel.value) - term_t'(h1_next_value);
    below = term_t'(h1_pixel.preview) - term_t'(h1_pixel.value);
    on_edge = (h1_pixel.column == 9'd0 && boundary_west) || (h1_pixel.column == 9'(LAST - 1) && boundary_east);
    h2_pixel <= h1_pixel;
    h2_step <= h1_pixel.live && arriving_line && h1_pixel.right && !on_edge && h1_pixel.column != 9'(LAST);
    h2_limit_up <= least(term_t'(h1_next_budget), least(h1_right_up, h1_below_up));
    h2_limit_down <= -least(term_t'(h1_next_budget), least(h1_right_down, h1_below_down));
    h2_budget <= term_t'(h1_pixel.budget);
    h2_budget_down <= -term_t'(h1_pixel.budget);
    h2_across <= across;
    h2_excess_up <= -across - th;
    h2_excess_down <= th + 1 - across;
    h2_below_up <= below + term_t'(h1_pixel.share);
    h2_below_down <= below - term_t'(h1_pixel.share);
    h2_below_twice <= below <<< 1;
  end

  // HORIZONTAL STEP LOOP

  // Both directions are formed from the last signed move, and the direction of the pair picks
  // one set before the comparators. Down terms are held negated, so the winner is already the
  // signed move for the next pair. The budget term takes the sign of the last move from its
  // top bit. The direction of the next pair is found beside the winner, from every term
  // against the next pair's difference, to keep its comparator out of the loop.
  term_t pair_move;                         // last pair's move, positive when its left pixel rose
  logic  pair_upward;                       // this pair's left pixel is below its right pixel
  logic  next_upward;
  term_t pair_left_up;                      // terms of the last pair's difference for the next pair
  term_t pair_left_down;
  term_t pair_left_twice;
  term_t rise_budget;
  term_t next_move;

  always_comb begin
    term_t      terms [7];
    term_t      sum;
    term_t      next_across;
    logic       upward;
    logic       excess;
    logic       stepped;
    logic [6:0] enable;
    logic [6:0] win;
    logic [6:0] positive;
    logic [6:0] above;
    upward = pair_upward;
    rise_budget = pair_move[W-1] ? h2_budget + pair_move : h2_budget - pair_move;
    sum = (upward ? h2_excess_up : h2_excess_down) + pair_move;
    next_across = term_t'(h1_pixel.value) - term_t'(h1_next_value);
    enable = {{2{preview_line}}, {2{h2_pixel.column != 9'd0}}, 3'b111};

    terms[0] = sum >>> 1;
    if (upward) terms[1] = rise_budget;
    else terms[1] = pair_move[W-1] ? h2_budget_down - pair_move : h2_budget_down + pair_move;
    terms[2] = upward ? h2_limit_up : h2_limit_down;
    terms[3] = (upward ? pair_left_up : pair_left_down) + (pair_move <<< 1);
    terms[4] = pair_left_twice + (pair_move <<< 2);
    terms[5] = (upward ? h2_below_up : h2_below_down) + pair_move;
    terms[6] = h2_below_twice + (pair_move <<< 1);

    for (int i = 0; i < 7; i++) begin
      positive[i] = upward ? terms[i] > 0 : terms[i] < 0;
      above[i] = terms[i] > next_across;
    end
    excess = upward ? sum > 0 : sum <= 0;
    win = choose(rank(terms, upward), enable, HORIZONTAL_GROUP);
    stepped = h2_step && excess && |(win & positive);
    next_move = stepped ? merge(terms, win) : '0;
    next_upward = stepped ? |(win & above) : next_across < 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_move <= '0;
      pair_upward <= 1'b0;
    end else begin
      pair_move <= next_move;
      pair_upward <= next_upward;
    end
  end

  always_ff @(posedge clk) begin
    term_t across;
    across = h2_across - pair_move;
    pair_left_up <= th + across;
    pair_left_down <= across - th;
    pair_left_twice <= across <<< 1;
  end

  // FINAL ARRIVING ROW

  /* verilator lint_off UNUSEDSIGNAL */
  moved_t      f_pixel;
  term_t       f_value;
  term_t       f_budget;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    f_pixel <= h2_pixel;
    f_value <= term_t'(h2_pixel.value) - pair_move;
    f_budget <= rise_budget;
  end

  pixel_t      final_pixel;
  logic [11:0] final_move;

  always_comb begin
    final_move = pair_move[W-1] ? 12'(-pair_move) : 12'(pair_move);
    final_pixel.value = f_value[11:0] + 12'(pair_move);
    final_pixel.budget = f_budget[11:0] - final_move;
    final_pixel.right = f_pixel.right;
    final_pixel.down = f_pixel.down;
    final_pixel.left = f_pixel.left;
  end

  // WRITE BACK

  logic [11:0] east_inner;
  logic [11:0] west_preview, west_share, east_preview, east_share;
  logic        boundary_west_done, boundary_east_done;
  logic [11:0] boundary_west_move, boundary_east_move;
  logic        boundary_west_up, boundary_east_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= f_pixel.live && f_pixel.column >= 9'(STORED) && f_pixel.column < 9'(LAST);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= f_pixel.column;
    write_pixel <= final_pixel;
    if (f_pixel.live && f_pixel.column < 9'(STORED)) stored[f_pixel.column[1:0]] <= final_pixel;
    if (f_pixel.live && f_pixel.column == 9'(LAST)) last_column <= final_pixel;
    if (f_pixel.live && f_pixel.column == 9'(LAST - 1)) east_inner <= final_pixel.value;
    if (h1_pixel.live && h1_pixel.column == 9'd0) begin
      west_preview <= h1_pixel.preview;
      west_share <= h1_pixel.share;
    end
    if (h1_pixel.live && h1_pixel.column == 9'(LAST)) begin
      east_preview <= h1_pixel.preview;
      east_share <= h1_pixel.share;
    end

    // boundary correction of the held edge pixels
    if (boundary_west_done && boundary_west) begin
      stored[0].value <= boundary_west_up ? stored[0].value - boundary_west_move
                                          : stored[0].value + boundary_west_move;
    end
    if (boundary_east_done && boundary_east) begin
      last_column.value <= boundary_east_up ? last_column.value + boundary_east_move
                                            : last_column.value - boundary_east_move;
    end
  end

  // EDGE ROOM FOR THE NEIGHBOUR

  // One pair of room units serves both edges: the west edge once columns 0 and 1 are final,
  // the east edge after the last write of the line. Each edge takes the inner room, then the
  // below room, from operands registered one cycle earlier.
  localparam logic [8:0] WEST_ROOM = 9'd16;
  localparam logic [8:0] EAST_ROOM = 9'(LAST + 9);

  logic        edge_inner;
  logic        edge_below;
  logic        edge_east;
  logic [11:0] edge_pixel;
  logic [11:0] edge_neighbour;
  logic [11:0] edge_limit;
  logic [11:0] edge_budget;
  term_t       edge_room_up;
  term_t       edge_room_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_inner <= 1'b0;
      edge_below <= 1'b0;
    end else begin
      edge_inner <= step_count == WEST_ROOM || step_count == EAST_ROOM;
      edge_below <= (step_count == WEST_ROOM + 9'd1 || step_count == EAST_ROOM + 9'd1) && preview_line;
    end
  end

  always_ff @(posedge clk) begin
    logic east;
    logic inner;
    east = step_count >= EAST_ROOM;
    inner = step_count == WEST_ROOM || step_count == EAST_ROOM;
    edge_east <= east;
    edge_pixel <= east ? last_column.value : stored[0].value;
    edge_budget <= east ? last_column.budget : stored[0].budget;
    if (inner) begin
      edge_neighbour <= east ? east_inner : stored[1].value;
      edge_limit <= threshold_h;
    end else begin
      edge_neighbour <= east ? east_preview : west_preview;
      edge_limit <= east ? east_share : west_share;
    end
  end

  assign {edge_room_up, edge_room_down} = rooms(edge_pixel, edge_neighbour, edge_limit);

  always_ff @(posedge clk) begin
    if (edge_inner && !edge_east) begin
      edge_west_value <= edge_pixel;
      edge_west_up <= 12'(least(term_t'(edge_budget), edge_room_up));
      edge_west_down <= 12'(least(term_t'(edge_budget), edge_room_down));
    end
    if (edge_below && !edge_east) begin
      edge_west_up <= 12'(least(term_t'(edge_west_up), edge_room_up));
      edge_west_down <= 12'(least(term_t'(edge_west_down), edge_room_down));
    end
    if (edge_inner && edge_east) begin
      edge_east_value <= edge_pixel;
      edge_east_up <= 12'(least(term_t'(edge_budget), edge_room_up));
      edge_east_down <= 12'(least(term_t'(edge_budget), edge_room_down));
    end
    if (edge_below && edge_east) begin
      edge_east_up <= 12'(least(term_t'(edge_east_up), edge_room_up));
      edge_east_down <= 12'(least(term_t'(edge_east_down), edge_room_down));
    end
  end

  // BOUNDARY CORRECTION, both sides compute the same move from the same values

  logic  boundary_phase;
  term_t west_half, east_half;
  term_t west_own, west_other, east_own, east_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_phase <= 1'b0;
      boundary_west_done <= 1'b0;
      boundary_east_done <= 1'b0;
    end else begin
      boundary_phase <= boundary_go;
      boundary_west_done <= boundary_phase;
      boundary_east_done <= boundary_phase;
    end
  end

  always_ff @(posedge clk) begin
    term_t difference;
    term_t excess;
    logic  upward;
    if (boundary_go) begin
      // west pair: the neighbour's column 479 is the left pixel
      difference = term_t'(stored[0].value) - term_t'(neighbour_west_value);
      upward = difference > 0;
      excess = (upward ? difference : -difference) - th;
      west_half <= (stored[0].left && excess > 0) ? excess >>> 1 : '0;
      west_other <= upward ? term_t'(neighbour_west_up) : term_t'(neighbour_west_down);
      west_own <= upward ? term_t'(edge_west_down) : term_t'(edge_west_up);
      boundary_west_up <= upward;

      // east pair: the own column 479 is the left pixel
      difference = term_t'(neighbour_east_value) - term_t'(last_column.value);
      upward = difference > 0;
      excess = (upward ? difference : -difference) - th;
      east_half <= (last_column.right && excess > 0) ? excess >>> 1 : '0;
      east_other <= upward ? term_t'(neighbour_east_down) : term_t'(neighbour_east_up);
      east_own <= upward ? term_t'(edge_east_up) : term_t'(edge_east_down);
      boundary_east_up <= upward;
    end
    if (boundary_phase) begin
      boundary_west_move <= 12'(least(west_half, least(west_own, west_other)));
      boundary_east_move <= 12'(least(east_half, least(east_own, east_other)));
    end
  end

endmodule
