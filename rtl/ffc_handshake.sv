// Toggle request and acknowledge crossing for a data word held stable in flight.
module ffc_handshake #(
  parameter int WIDTH = 8
) (
  // SOURCE SIDE
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_peer_rst_n,   // target reset synchronized to source_clk
  input  logic             source_send,         // queue source_data for the next transfer
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,        // source_data was captured this cycle

  // TARGET SIDE
  input  logic             target_clk,
  input  logic             target_rst_n,        // clears target_data
  input  logic             target_peer_rst_n,   // source reset synchronized to target_clk
  output logic [WIDTH-1:0] target_data,
  output logic             target_update        // target_data changed this cycle
);

  logic             source_link_rst_n;
  logic             target_link_rst_n;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             pending;
  logic             busy;
  logic             arrival;
  logic [WIDTH-1:0] hold;

  // LINK RESETS
  // Either side's reset clears both toggles, so the two sides always restart
  // from the same phase and a transfer begins after every reset.
  assign source_link_rst_n = source_rst_n & source_peer_rst_n;
  assign target_link_rst_n = target_rst_n & target_peer_rst_n;

  // SOURCE
  assign busy = request ^ acknowledge_seen;
  assign source_taken = (pending | source_send) & ~busy;

  always_ff @(posedge source_clk or negedge source_link_rst_n) begin
    if (!source_link_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (source_taken)
        request <= ~request;
      pending <= (pending | source_send) & ~source_taken;
    end
  end

  // The hold register has no reset so that a reset on the source side never
  // changes the word while the target may be sampling it.
  always_ff @(posedge source_clk) begin
    if (source_taken)
      hold <= source_data;
  end

  ffc_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // TARGET
  ffc_sync u_request_sync (
    .clk   (target_clk),
    .rst_n (target_link_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign arrival = request_seen ^ acknowledge;

  always_ff @(posedge target_clk or negedge target_link_rst_n) begin
    if (!target_link_rst_n) begin
      acknowledge <= 1'b0;
      target_update <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      target_update <= arrival;
    end
  end

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n)
      target_data <= '0;
    else if (arrival)
      target_data <= hold;
  end

endmodule
