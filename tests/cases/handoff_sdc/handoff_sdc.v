// ============================================================================
// handoff_sdc.v : three registers on a clock chain of three buffers
// ============================================================================

module handoff_sdc (clk, data_in, data_out);
  input  clk;
  input  data_in;
  output data_out;

  wire clock_1, clock_2, clock_3;
  wire stage_1, stage_2, stage_3;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));

  DFFHQNx1_ASAP7_75t_R first  (.CLK(clock_1), .D(data_in), .QN(stage_1));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clock_2), .D(stage_1), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_R third  (.CLK(clock_3), .D(stage_2), .QN(stage_3));

  INVx1_ASAP7_75t_R out_driver (.A(stage_3), .Y(data_out));
endmodule
