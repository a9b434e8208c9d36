// CONTROL in the core
module control_select (
  input  logic       ring_running,
  input  logic [1:0] control_sync,
  output logic [1:0] control
);

  // Take the reset value of CONTROL while the ring is in reset
  assign control = ring_running ? control_sync : 2'b01;

endmodule
