// =============================================================================
// boxes.v : macros and kit cells left open in the core proofs
// =============================================================================

(* blackbox *)
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);
endmodule

(* blackbox *)
module txe_tile #(
  parameter LANES        = 4,
  parameter MUTANT_LANE  = LANES,
  parameter MUTANT_ENTRY = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_in,
  output wire        scan_out,
  input  wire        op_valid,
  input  wire        op_kind,
  input  wire [2:0]  op_entry,
  input  wire [63:0] op_a,
  input  wire [63:0] op_b,
  output wire        dr_valid,
  output wire [63:0] dr_data
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
endmodule

(* blackbox *)
module DLLx1_ASAP7_75t_L (
  output wire Q,
  input  wire CLK,
  input  wire D
);
endmodule
