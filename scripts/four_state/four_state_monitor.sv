// ============================================================================
// four_state_monitor.sv : first unknown cycle of one control output
// ============================================================================

`timescale 1ns/1ps

module four_state_monitor #(
  parameter NAME  = "",
  parameter WIDTH = 1
) (
  input wire             clock,
  input wire             checking,
  input wire [31:0]      cycle,
  input wire             report,
  input wire [WIDTH-1:0] value
);

  integer         first_cycle = -1;
  reg [WIDTH-1:0] first_value;

  // A reduction XOR is unknown when any bit is X or Z.
  always @(negedge clock) begin
    if (checking && first_cycle < 0 && (^value) === 1'bx) begin
      first_cycle = cycle;
      first_value = value;
    end
  end

  always @(posedge report) begin
    if (first_cycle < 0)
      $display("control %0s defined", NAME);
    else
      $display("control %0s unknown from cycle %0d value %b", NAME, first_cycle, first_value);
  end

endmodule
