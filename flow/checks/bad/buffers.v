module buffers (in, out);
  input in;
  output [2:0] out;
  wire drive, single_net, split_net;

  INVx1_ASAP7_75t_L driver (.A(in), .Y(drive));
  BUFx2_ASAP7_75t_L single (.A(drive), .Y(single_net));
  INVx1_ASAP7_75t_L load0 (.A(single_net), .Y(out[0]));
  BUFx2_ASAP7_75t_L split (.A(drive), .Y(split_net));
  INVx1_ASAP7_75t_L load1 (.A(split_net), .Y(out[1]));
  INVx1_ASAP7_75t_L load2 (.A(split_net), .Y(out[2]));
endmodule
