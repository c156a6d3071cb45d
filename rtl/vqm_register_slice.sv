// ============================================================================
// vqm_register_slice.sv : two-entry register slice of one AXI4 channel
// ============================================================================

module vqm_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  // Sending side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Receiving side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 2;

  logic [WIDTH-1:0] entry [DEPTH];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       used;
  logic             push;
  logic             pop;

  assign in_ready  = (used != 2'(DEPTH)) & enable;
  assign out_valid = (used != 2'd0) & enable;
  assign out_data  = entry[read_pointer];
  assign push      = in_valid & in_ready;
  assign pop       = out_valid & out_ready;

  // The free entry is loaded whenever ready is high, so the valid input
  // reaches only the pointer and the count, and no entry's enable.
  always_ff @(posedge clk) begin
    if (used != 2'(DEPTH)) begin
      entry[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      used          <= '0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      used <= used + 2'(push ? 1 : 0) - 2'(pop ? 1 : 0);
    end
  end

endmodule
