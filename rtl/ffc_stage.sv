// Correction stage: boundary, vertical and horizontal pair steps on one line of a stripe.
module ffc_stage
  import ffc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        boundary_west,
  input  logic        boundary_east,
  input  logic [11:0] threshold_h,
  input  logic [11:0] threshold_v,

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

  localparam int W = 16;                    // signed width of loop terms
  localparam int LAST = COLUMNS - 1;
  localparam int STORED = 4;                // leading columns held in flip-flops

  typedef logic signed [W-1:0] term_t;

  typedef struct packed {
    logic [11:0] value;
    logic [11:0] budget;
    logic        right;
    logic        down;
    logic        left;
  } pixel_t;

  // ARITHMETIC

  function automatic term_t room(input logic [11:0] pixel, input logic [11:0] neighbour,
                                 input logic [11:0] limit, input logic upward);
    term_t d;
    term_t near;
    term_t far;
    d = term_t'(neighbour) - term_t'(pixel);
    if (!upward) d = -d;
    near = term_t'(limit) + d;
    far = d <<< 1;
    if (far > near) near = far;
    return (near < 0) ? '0 : near;
  endfunction

  function automatic logic [11:0] reserve(input logic [11:0] upper, input logic [11:0] lower,
                                          input logic [11:0] threshold);
    term_t d;
    d = term_t'(upper) - term_t'(lower);
    if (d < 0) d = -d;
    d = term_t'(threshold) - d;
    return (d < 0) ? 12'd0 : d[12:1];
  endfunction

  function automatic term_t least(input term_t a, input term_t b);
    return (a < b) ? a : b;
  endfunction

  // Minimum over groups, each group the maximum of its enabled terms. Ties are broken by term
  // index, so one comparator serves each pair of terms and exactly one term wins.
  function automatic logic [6:0] choose(input term_t t [7], input logic [6:0] enable, input int group [7]);
    logic       below [7][7];               // term i orders before term j
    logic [6:0] win;
    logic       covered;
    logic       present;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        below[i][j] = t[i] <= t[j];
        below[j][i] = !below[i][j];
      end
      below[i][i] = 1'b0;
    end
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

  function automatic term_t pick(input term_t t [7], input logic [6:0] enable, input int group [7]);
    return merge(t, choose(t, enable, group));
  endfunction

  localparam int VERTICAL_GROUP [7] = '{0, 1, 1, 2, 2, 3, 3};
  localparam int HORIZONTAL_GROUP [7] = '{0, 1, 2, 3, 3, 4, 4};
  localparam int LIMIT_GROUP [7] = '{0, 1, 2, 2, 3, 3, 4};

  term_t th;
  term_t tv;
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

  pixel_t     next_pixel;
  pixel_t     this_pixel;
  pixel_t     this_pixel_q;
  logic [11:0] prior_value;
  logic       window_stored;                // source of the next column, decided a cycle ahead
  logic [1:0] window_index;
  logic       window_last;
  logic       window_end;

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
    prior_value <= this_pixel.value;
  end

  // HELD ROW TERMS

  logic        e_live;
  logic [8:0]  e_column;
  pixel_t      e_pixel;
  logic [11:0] e_limit_up;
  logic [11:0] e_limit_down;
  term_t       e_s1_up, e_s2_up, e_s1_down, e_s2_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) e_live <= 1'b0;
    else e_live <= (step_count <= 9'(LAST));
  end

  always_ff @(posedge clk) begin
    term_t room_up;
    term_t room_down;
    term_t difference;
    room_up = term_t'(this_pixel.budget);
    room_down = term_t'(this_pixel.budget);
    if (!window_end) begin
      room_up = least(room_up, room(this_pixel.value, next_pixel.value, threshold_h, 1'b1));
      room_down = least(room_down, room(this_pixel.value, next_pixel.value, threshold_h, 1'b0));
    end
    difference = term_t'(prior_value) - term_t'(this_pixel.value);
    e_column <= step_count;
    e_pixel <= this_pixel;
    e_limit_up <= room_up[11:0];
    e_limit_down <= room_down[11:0];
    e_s1_up <= th + difference;
    e_s2_up <= difference <<< 1;
    e_s1_down <= th - difference;
    e_s2_down <= -(difference <<< 1);
  end

  // VERTICAL STEP TERMS, arriving column c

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
  term_t       p_limit;
  term_t       p_s1, p_s2, p_q1, p_q2, p_r1, p_r2;
  logic [11:0] arriving_prior;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) p_live <= 1'b0;
    else p_live <= e_live;
  end

  always_ff @(posedge clk) begin
    term_t held;
    term_t value;
    term_t excess_up;
    term_t excess_down;
    term_t limit_up;
    term_t limit_down;
    term_t below;
    term_t terms_up [7];
    term_t terms_down [7];
    term_t across;
    logic  upward;
    logic  allowed;
    held = term_t'(e_pixel.value);
    value = term_t'(in_value);
    upward = held < value;

    // both directions in parallel, the comparison above only selects
    // the below room is the larger of its two terms, clamped with the others in one pick
    excess_up = value - held - tv;
    excess_down = held - value - tv;
    below = term_t'(in_preview) - value;
    terms_up[0] = excess_up >>> 1;
    terms_up[1] = term_t'(e_limit_up);
    terms_up[2] = term_t'(in_share) - below;
    terms_up[3] = -(below <<< 1);
    terms_down[0] = excess_down >>> 1;
    terms_down[1] = term_t'(e_limit_down);
    terms_down[2] = term_t'(in_share) + below;
    terms_down[3] = below <<< 1;
    for (int i = 4; i < 7; i++) begin
      terms_up[i] = '0;
      terms_down[i] = '0;
    end
    limit_up = pick(terms_up, {3'b000, {2{in_preview_valid}}, 2'b11}, LIMIT_GROUP);
    limit_down = pick(terms_down, {3'b000, {2{in_preview_valid}}, 2'b11}, LIMIT_GROUP);
    allowed = emitting && arriving_line && e_pixel.down
           && !(e_column == 9'd0 && boundary_west) && !(e_column == 9'(LAST) && boundary_east);
    if (!(allowed && excess_up > 0 && limit_up > 0)) limit_up = '0;
    if (!(allowed && excess_down > 0 && limit_down > 0)) limit_down = '0;
    across = term_t'(arriving_prior) - value;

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
    p_reserve <= reserve(e_pixel.value, in_value, threshold_v);
    p_limit <= upward ? limit_up : limit_down;
    p_s1 <= upward ? e_s1_up : e_s1_down;
    p_s2 <= upward ? e_s2_up : e_s2_down;
    p_q1 <= upward ? th - across : th + across;
    p_q2 <= upward ? -(across <<< 1) : across <<< 1;
    p_r1 <= upward ? th + value : th - value;
    p_r2 <= upward ? value <<< 1 : -(value <<< 1);
  end

  // VERTICAL STEP LOOP

  logic [11:0] loop_move;
  logic        loop_upward;
  logic [11:0] vertical_move;
  logic        vertical_moved;
  logic [11:0] held_moved;
  logic [11:0] arriving_moved;

  // The moved pixels are formed for every term beside the comparators, so that the winner
  // selects them directly and no adder follows the selection.
  always_comb begin
    term_t      terms [7];
    term_t      held_terms [7];
    term_t      arriving_terms [7];
    term_t      prior_move;
    term_t      below_next;
    logic [6:0] win;
    logic [6:0] positive;
    prior_move = (p_upward == loop_upward) ? term_t'(loop_move) : -term_t'(loop_move);
    below_next = p_upward ? -term_t'(in_value) : term_t'(in_value);
    terms[0] = p_limit;
    terms[1] = p_s1 + prior_move;
    terms[2] = p_s2 + (prior_move <<< 1);
    terms[3] = p_q1 + prior_move;
    terms[4] = p_q2 + (prior_move <<< 1);
    terms[5] = p_r1 + below_next;
    terms[6] = p_r2 + (below_next <<< 1);
    for (int i = 0; i < 7; i++) begin
      held_terms[i] = p_upward ? term_t'(p_pixel.value) + terms[i] : term_t'(p_pixel.value) - terms[i];
      arriving_terms[i] = p_upward ? term_t'(p_arriving) - terms[i] : term_t'(p_arriving) + terms[i];
      positive[i] = terms[i] > 0;
    end
    win = choose(terms, {{2{p_column != 9'(LAST)}}, {4{p_column != 9'd0}}, 1'b1}, VERTICAL_GROUP);
    vertical_moved = |(win & positive);
    vertical_move = vertical_moved ? 12'(merge(terms, win)) : 12'd0;
    held_moved = vertical_moved ? 12'(merge(held_terms, win)) : p_pixel.value;
    arriving_moved = vertical_moved ? 12'(merge(arriving_terms, win)) : p_arriving;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_move <= '0;
      loop_upward <= 1'b0;
      out_valid <= 1'b0;
      out_line <= 1'b0;
    end else begin
      loop_move <= p_live ? vertical_move : 12'd0;
      loop_upward <= p_upward;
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

  always_ff @(posedge clk) begin
    h1_pixel <= moved[2];
    h1_next_value <= moved[1].value;
    h1_next_budget <= moved[1].budget;
    if (moved[1].column == 9'(LAST)) begin
      h1_right_up <= term_t'(12'hfff);
      h1_right_down <= term_t'(12'hfff);
    end else begin
      h1_right_up <= room(moved[1].value, moved[0].value, threshold_h, 1'b0);
      h1_right_down <= room(moved[1].value, moved[0].value, threshold_h, 1'b1);
    end
    if (preview_line) begin
      h1_below_up <= room(moved[1].value, moved[1].preview, moved[1].share, 1'b0);
      h1_below_down <= room(moved[1].value, moved[1].preview, moved[1].share, 1'b1);
    end else begin
      h1_below_up <= term_t'(12'hfff);
      h1_below_down <= term_t'(12'hfff);
    end
  end

  moved_t h2_pixel;
  logic   h2_step;
  term_t  h2_limit_up, h2_limit_down;
  term_t  h2_across;
  term_t  h2_excess_up, h2_excess_down;
  term_t  h2_below_up, h2_below_down, h2_below_twice;

  always_ff @(posedge clk) begin
    logic on_edge;
    on_edge = (h1_pixel.column == 9'd0 && boundary_west) || (h1_pixel.column == 9'(LAST - 1) && boundary_east);
    h2_pixel <= h1_pixel;
    h2_step <= h1_pixel.live && arriving_line && h1_pixel.right && !on_edge && h1_pixel.column != 9'(LAST);
    h2_limit_up <= least(term_t'(h1_next_budget), least(h1_right_up, h1_below_up));
    h2_limit_down <= least(term_t'(h1_next_budget), least(h1_right_down, h1_below_down));
    h2_across <= term_t'(h1_pixel.value) - term_t'(h1_next_value);
    h2_excess_up <= term_t'(h1_next_value) - term_t'(h1_pixel.value) - th;
    h2_excess_down <= term_t'(h1_pixel.value) - term_t'(h1_next_value) - th;
    h2_below_up <= term_t'(h1_pixel.share) + term_t'(h1_pixel.preview) - term_t'(h1_pixel.value);
    h2_below_down <= term_t'(h1_pixel.share) - term_t'(h1_pixel.preview) + term_t'(h1_pixel.value);
    h2_below_twice <= (term_t'(h1_pixel.preview) - term_t'(h1_pixel.value)) <<< 1;
  end

  // HORIZONTAL STEP LOOP

  // Both directions of the pair are evaluated in parallel and the sign of the moved difference
  // picks one at the end, to keep the direction decision off the comparator inputs.
  logic [11:0] pair_move;
  logic        pair_upward;               // the left pixel of the last pair moved up
  term_t       pair_left_up;              // terms of the last pair's difference for the next pair
  term_t       pair_left_down;
  term_t       pair_left_twice;
  logic [11:0] horizontal_move;
  logic        horizontal_upward;
  term_t       horizontal_across;
  term_t       left_value;
  term_t       left_budget;

  always_comb begin
    term_t terms_up [7];
    term_t terms_down [7];
    term_t prior_move;
    term_t excess_up;
    term_t excess_down;
    term_t result_up;
    term_t result_down;
    logic  [6:0] enable;
    logic  step_up;
    logic  step_down;
    prior_move = pair_upward ? term_t'(pair_move) : -term_t'(pair_move);
    horizontal_across = h2_across - prior_move;
    horizontal_upward = horizontal_across < 0;
    left_value = term_t'(h2_pixel.value) - prior_move;
    left_budget = term_t'(h2_pixel.budget) - term_t'(pair_move);
    excess_up = h2_excess_up + prior_move;
    excess_down = h2_excess_down - prior_move;
    enable = {{2{preview_line}}, {2{h2_pixel.column != 9'd0}}, 3'b111};

    terms_up[0] = excess_up >>> 1;
    terms_up[1] = left_budget;
    terms_up[2] = h2_limit_up;
    terms_up[3] = pair_left_up + (prior_move <<< 1);
    terms_up[4] = pair_left_twice + (prior_move <<< 2);
    terms_up[5] = h2_below_up + prior_move;
    terms_up[6] = h2_below_twice + (prior_move <<< 1);

    terms_down[0] = excess_down >>> 1;
    terms_down[1] = left_budget;
    terms_down[2] = h2_limit_down;
    terms_down[3] = pair_left_down - (prior_move <<< 1);
    terms_down[4] = -pair_left_twice - (prior_move <<< 2);
    terms_down[5] = h2_below_down - prior_move;
    terms_down[6] = -h2_below_twice - (prior_move <<< 1);

    result_up = pick(terms_up, enable, HORIZONTAL_GROUP);
    result_down = pick(terms_down, enable, HORIZONTAL_GROUP);
    step_up = h2_step && excess_up > 0 && result_up > 0;
    step_down = h2_step && excess_down > 0 && result_down > 0;
    if (horizontal_upward) horizontal_move = step_up ? result_up[11:0] : 12'd0;
    else horizontal_move = step_down ? result_down[11:0] : 12'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_move <= '0;
      pair_upward <= 1'b0;
    end else begin
      pair_move <= horizontal_move;
      pair_upward <= horizontal_upward;
    end
  end

  always_ff @(posedge clk) begin
    pair_left_up <= th + horizontal_across;
    pair_left_down <= th - horizontal_across;
    pair_left_twice <= horizontal_across <<< 1;
  end

  // FINAL ARRIVING ROW

  /* verilator lint_off UNUSEDSIGNAL */
  moved_t      f_pixel;
  term_t       f_value;
  term_t       f_budget;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] f_move;
  logic        f_upward;

  always_ff @(posedge clk) begin
    f_pixel <= h2_pixel;
    f_value <= left_value;
    f_budget <= left_budget;
    f_move <= horizontal_move;
    f_upward <= horizontal_upward;
  end

  pixel_t final_pixel;

  always_comb begin
    final_pixel.value = f_upward ? f_value[11:0] + f_move : f_value[11:0] - f_move;
    final_pixel.budget = f_budget[11:0] - f_move;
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
    if (f_pixel.live && f_pixel.column == 9'd0) begin
      west_preview <= f_pixel.preview;
      west_share <= f_pixel.share;
    end
    if (f_pixel.live && f_pixel.column == 9'(LAST)) begin
      east_preview <= f_pixel.preview;
      east_share <= f_pixel.share;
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

  assign edge_room_up = room(edge_pixel, edge_neighbour, edge_limit, 1'b1);
  assign edge_room_down = room(edge_pixel, edge_neighbour, edge_limit, 1'b0);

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
    term_t excess;
    logic  upward;
    if (boundary_go) begin
      // west pair: the neighbour's column 479 is the left pixel
      upward = neighbour_west_value < stored[0].value;
      excess = upward ? term_t'(stored[0].value) - term_t'(neighbour_west_value) - th
                      : term_t'(neighbour_west_value) - term_t'(stored[0].value) - th;
      west_half <= (stored[0].left && excess > 0) ? excess >>> 1 : '0;
      west_other <= upward ? term_t'(neighbour_west_up) : term_t'(neighbour_west_down);
      west_own <= upward ? term_t'(edge_west_down) : term_t'(edge_west_up);
      boundary_west_up <= upward;

      // east pair: the own column 479 is the left pixel
      upward = last_column.value < neighbour_east_value;
      excess = upward ? term_t'(neighbour_east_value) - term_t'(last_column.value) - th
                      : term_t'(last_column.value) - term_t'(neighbour_east_value) - th;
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
