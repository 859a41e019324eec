// Boundary exchange: sends the edge words of every unit to both neighbours and keeps theirs.
module ffc_exchange
  import ffc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            boundary_west,
  input  logic                            boundary_east,
  input  logic                            burst_start,     // word 0 leaves in the next cycle

  // OWN EDGE WORDS
  input  logic [XCHG_WORDS-1:0][11:0]     west_words,
  input  logic [XCHG_WORDS-1:0][11:0]     east_words,

  // LINKS
  output logic [11:0]                     xchg_west_out,
  output logic                            xchg_west_out_valid,
  input  logic [11:0]                     xchg_west_in,
  input  logic                            xchg_west_in_valid,
  output logic [11:0]                     xchg_east_out,
  output logic                            xchg_east_out_valid,
  input  logic [11:0]                     xchg_east_in,
  input  logic                            xchg_east_in_valid,

  // NEIGHBOUR EDGE WORDS
  output logic [XCHG_WORDS-1:0][11:0]     west_received,
  output logic [XCHG_WORDS-1:0][11:0]     east_received,
  output logic [STAGES:0]                 unit_ready      // all words of unit u are in: detector 0, stages 1..S
);

  localparam int COUNT_BITS = $clog2(XCHG_WORDS + 1);

  // SEND

  logic                  sending;
  logic [COUNT_BITS-1:0] send_index;
  logic [COUNT_BITS-1:0] send_word;
  logic                  send_active;

  assign send_word = burst_start ? '0 : send_index;
  assign send_active = burst_start || sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
      xchg_west_out <= '0;
      xchg_west_out_valid <= 1'b0;
      xchg_east_out <= '0;
      xchg_east_out_valid <= 1'b0;
    end else begin
      sending <= send_active && send_word != COUNT_BITS'(XCHG_WORDS - 1);
      send_index <= send_word + 1'b1;
      xchg_west_out_valid <= send_active && boundary_west;
      xchg_east_out_valid <= send_active && boundary_east;
      xchg_west_out <= (send_active && boundary_west) ? west_words[send_word] : 12'd0;
      xchg_east_out <= (send_active && boundary_east) ? east_words[send_word] : 12'd0;
    end
  end

  // RECEIVE

  logic [COUNT_BITS-1:0] west_count;
  logic [COUNT_BITS-1:0] east_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_count <= '0;
      east_count <= '0;
    end else begin
      if (xchg_west_in_valid) west_count <= (west_count == COUNT_BITS'(XCHG_WORDS - 1)) ? '0 : west_count + 1'b1;
      if (xchg_east_in_valid) east_count <= (east_count == COUNT_BITS'(XCHG_WORDS - 1)) ? '0 : east_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (xchg_west_in_valid) west_received[west_count] <= xchg_west_in;
    if (xchg_east_in_valid) east_received[east_count] <= xchg_east_in;
  end

  // A unit's last word is word 0 for the detector and word 3u for stage u.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_ready <= '0;
    end else begin
      for (int unit = 0; unit <= STAGES; unit++) begin
        unit_ready[unit] <= (xchg_west_in_valid && west_count == COUNT_BITS'(3 * unit))
                         || (xchg_east_in_valid && east_count == COUNT_BITS'(3 * unit));
      end
    end
  end

endmodule
