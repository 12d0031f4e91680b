// Netlist of layout_bad.def for scripts/check_layout_targets.tcl.
module isernia(s_probe_tvalid, m_result_tvalid, ring_in_valid, scan_in);
  input s_probe_tvalid;
  output m_result_tvalid;
  input ring_in_valid;
  input [0:0] scan_in;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_a (
    .A(s_probe_tvalid),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_SL u_b (
    .A(n1),
    .Y(m_result_tvalid)
  );
  NAND2xp5_ASAP7_75t_SL u_c (
    .A(ring_in_valid),
    .B(scan_in[0]),
    .Y(n2)
  );
  INVx1_ASAP7_75t_R u_d (
    .A(n2),
    .Y()
  );
  fakeram7_256x32 u_m (
  );
endmodule
