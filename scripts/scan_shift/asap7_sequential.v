// ============================================================================
// asap7_sequential.v : zero-delay-safe ASAP7 flip-flop and clock gate models
// ============================================================================
// These replace the kit's sequential models, which have no delay without
// an SDF annotation. A flop behind a deeper branch of the clock tree could
// then take its neighbour's new value in the same time step, so every
// output here changes 10 ps after its clock edge. Clock gates stay at zero
// delay because they are part of the clock path.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Rising-edge state element
// ----------------------------------------------------------------------------
// An edge into X stores X unless the value would not change, as the kit's
// tables do. A clean or X-to-1 edge stores the data.
module asap7_edge_state (
  input  wire clock,
  input  wire data,
  output reg  state
);

  always @(posedge clock) begin
    if (clock === 1'b1)
      state <= #0.01 data;
    else if (state !== data)
      state <= #0.01 1'bx;
  end

endmodule

// ----------------------------------------------------------------------------
// Scan flops: QN is the inverse of SI in shift and of D otherwise
// ----------------------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(SE ? SI : D), .state(state));
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(SE ? SI : D), .state(state));
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(SE ? SI : D), .state(state));
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(SE ? SI : D), .state(state));
  assign QN = ~state;
endmodule

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(D), .state(state));
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(D), .state(state));
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  wire state;
  asap7_edge_state u_state (.clock(CLK), .data(D), .state(state));
  assign QN = ~state;
endmodule

// ----------------------------------------------------------------------------
// Flop with asynchronous set and reset
// ----------------------------------------------------------------------------
// SETN low gives QN 0 and wins over RESETN low, which gives QN 1.
module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
  reg state;

  always @(posedge CLK) begin
    if (SETN === 1'b1 && RESETN === 1'b1) begin
      if (CLK === 1'b1)
        state <= #0.01 D;
      else if (state !== D)
        state <= #0.01 1'bx;
    end
  end

  always @(SETN or RESETN) begin
    if (SETN === 1'b0)
      state <= #0.01 1'b1;
    else if (RESETN === 1'b0)
      state <= #0.01 1'b0;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      state <= #0.01 1'bx;
  end

  assign QN = ~state;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
// The enable latch is open while CLK is low.
module asap7_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  reg latched;

  always @(clock or enable or test_enable) begin
    if (clock === 1'b0)
      latched = enable | test_enable;
    else if (clock !== 1'b1 && latched !== (enable | test_enable))
      latched = 1'bx;
  end

  assign gated_clock = clock & latched;

endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate u_gate (.clock(CLK), .enable(ENA), .test_enable(SE), .gated_clock(GCLK));
endmodule
