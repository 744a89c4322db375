// First carrier offer
module traffic_watch (
  input logic s_axis_c0_tvalid,
  input logic s_axis_c1_tvalid,
  input logic s_axis_c2_tvalid,
  input logic s_axis_c3_tvalid
);

  // Mark the end of configuration at the first tvalid of any carrier
  initial begin
    wait ({s_axis_c3_tvalid, s_axis_c2_tvalid, s_axis_c1_tvalid, s_axis_c0_tvalid} != 4'b0000);
    units_pkg::traffic = 1'b1;
    $display("units: the carriers start at %0t ps", $realtime);
  end

endmodule
