// Clock gate enable count
module gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint cycles [2] = '{0, 0};
  longint opened [2] = '{0, 0};

  // Count the edges that the gate passes, apart before and after the carriers start
  always @(posedge clk) begin
    cycles[units_pkg::traffic] += 1;
    if ((enable | test_enable) === 1'b1) begin
      opened[units_pkg::traffic] += 1;
    end
  end

  final begin
    if ($test$plusargs("gate_rates")) begin
      $display("gates: %m opened %0d of %0d cycles before the carriers and %0d of %0d after",
               opened[0], cycles[0], opened[1], cycles[1]);
    end
  end

endmodule
