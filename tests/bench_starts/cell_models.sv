// Behavioural models of the four kit cells that the RTL instantiates, for the bench that
// `make check-bench-starts` builds with Verilator. Written from the cells' Liberty functions, not
// from the kit's Verilog models, whose user-defined primitives Verilator does not read. Each state
// element is a plain variable, so a random start (+verilator+rand+reset) reaches it.

// Integrated clock gate: a latch open while CLK is low holds ENA | SE; GCLK = CLK & latch.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Rising-edge flip-flop with an inverted output.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D
);

  logic state;

  always_ff @(posedge CLK) state <= D;

  assign QN = ~state;

endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
