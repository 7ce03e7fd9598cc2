module fanout (in, out);
  input in;
  output [1:0] out;
  wire drive;

  INVx1_ASAP7_75t_L driver (.A(in), .Y(drive));
  INVx1_ASAP7_75t_L load0 (.A(drive), .Y(out[0]));
  INVx1_ASAP7_75t_L load1 (.A(drive), .Y(out[1]));
endmodule
