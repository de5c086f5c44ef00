// Synchronous reset over a load enable, remapped so that the enable also opens for
// the reset and the group clock gate built from it lets the reset through

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFE_NP0P_ $_SDFFE_NP0N_ $_SDFFE_NP1P_ $_SDFFE_NP1N_ $_SDFFE_NN0P_ $_SDFFE_NN0N_ $_SDFFE_NN1P_ $_SDFFE_NN1N_" *)
module sync_reset_enable (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C, R, E, D;
  output Q;

  wire reset = (_TECHMAP_CELLTYPE_[31:24] == "P") ? R : ~R;
  wire enable = (_TECHMAP_CELLTYPE_[15:8] == "P") ? E : ~E;
  wire value = (_TECHMAP_CELLTYPE_[23:16] == "1");

  generate
    if (_TECHMAP_CELLTYPE_[39:32] == "P")
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? value : D), .Q(Q));
    else
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? value : D), .Q(Q));
  endgenerate
endmodule
