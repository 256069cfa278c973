// Reset handshake of one side of a clock-domain crossing.
module xing_side (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_alive_in,  // peer's alive flop, other domain
  input  logic peer_ack_in,    // peer's ack flop, other domain
  output logic alive,          // to the peer
  output logic ack,            // to the peer
  output logic clear,          // clear own pointers on this edge
  output logic open            // transfers allowed
);

  logic peer_alive;
  logic peer_ack;
  logic cleared;

  sync_bit u_sync_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_alive_in),
    .q     (peer_alive)
  );

  sync_bit u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_ack_in),
    .q     (peer_ack)
  );

  // A side coming out of reset clears its pointers only once the peer's ack
  // shows that the peer has closed, so the peer never trusts the jump to zero.
  // The reset value of peer_alive cannot stand in for that, since it is this
  // side's own synchronizer that was reset.
  assign clear = alive ? !peer_alive : peer_ack;

  // HANDSHAKE
  // alive rises only one edge after the pointers were cleared, so the peer
  // never sees alive ahead of the cleared pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      alive <= 1'b0;
      ack <= 1'b0;
    end else begin
      cleared <= clear;
      ack <= !peer_alive;
      if (!alive && cleared && peer_ack) begin
        alive <= 1'b1;
      end
    end
  end

  assign open = alive && peer_alive && !ack;

endmodule
