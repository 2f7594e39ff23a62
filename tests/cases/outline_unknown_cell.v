/* Netlist with a cell that no kit LEF defines */
module tmu_engine(clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire state;
  wire next;
  DFFHQNx1_ASAP7_75t_L \u_state.q_reg  (
    .CLK(clk),
    .D(next),
    .QN(state)
  );
  NAND2x9_ASAP7_75t_L _1_ (
    .A(state),
    .B(scan_in),
    .Y(next)
  );
  INVx1_ASAP7_75t_L _2_ (
    .A(state),
    .Y(scan_out)
  );
endmodule
