// Three-stage synchronizer for rst_n
module cfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n};
  end

  assign reset = stage[2];

  // The port handshakes are blocked one edge before the logic resets and for one
  // cycle after it leaves reset, so no beat is taken or offered while the logic
  // behind a port is in reset. The first stage may be metastable, so it feeds
  // the second stage alone, and the port block starts from the second.
  assign port_reset = stage[1] | stage[2];

endmodule
