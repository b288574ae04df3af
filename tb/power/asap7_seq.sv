// ---------------------------------------------------------------------------
// asap7_seq.sv : kit sequential cells without UDP tables
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ===========================================================================
// Flip-flops
// ===========================================================================

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always @(negedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)   QN <= SETN;
    else if (!SETN) QN <= 1'b0;
    else           QN <= ~D;
endmodule

// ===========================================================================
// Scan flip-flops
// ===========================================================================

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// ===========================================================================
// Latches
// ===========================================================================

module DHLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

// ===========================================================================
// Clock gates
// ===========================================================================

// ICGx1 comes from tb/models, as in the project's own benches.
module power_icg (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  power_icg u_gate (.GCLK, .ENA, .SE, .CLK);
endmodule
