// Workload marks for the activity windows
`timescale 1ps/1ps

module power_marks (
  input logic       core_rst_n,
  input logic [3:0] s_tvalid
);

  string folder;
  string wanted [$];

  // Snapshot the counts at a mark that a window needs
  function automatic void reach(string mark);
    $display("power: mark %s at %0d ps", mark, $time);
    $fflush;
    foreach (wanted[index]) begin
      if (wanted[index] == mark) begin
        dut.u_power_counts.write({folder, "/", mark, ".counts"});
        $display("power: counts of %s written", mark);
        $fflush;
      end
    end
  endfunction

  // Read the folder and the marks, and time the marks given in ns
  initial begin
    string list;
    string mark;
    if (!$value$plusargs("power_counts=%s", folder)) $fatal(1, "power: give +power_counts=FOLDER");
    if (!$value$plusargs("power_marks=%s", list)) $fatal(1, "power: give +power_marks=MARK,...");
    mark = "";
    for (int at = 0; at <= list.len(); at++) begin
      if (at == list.len() || list[at] == ",") begin
        if (mark != "") wanted.push_back(mark);
        mark = "";
      end else begin
        mark = {mark, list[at]};
      end
    end
    foreach (wanted[index]) begin
      if (wanted[index].atoi() > 0) begin
        automatic string timed = wanted[index];
        fork
          begin
            #(longint'(timed.atoi()) * 1000);
            reach(timed);
          end
        join_none
      end
    end
  end

  // Mark the release of the core reset
  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    reach("reset");
  end

  // Mark the first carrier sample offered on any port
  initial begin
    wait (s_tvalid !== 4'b0000);
    reach("traffic");
  end

  // Report progress every simulated microsecond
  initial begin
    forever begin
      #1000000;
      $display("power: %0d us simulated", $time / 1000000);
      $fflush;
    end
  end

  final reach("end");

endmodule

bind keflavik_dpd_tb power_marks u_power_marks (.core_rst_n(core_rst_n), .s_tvalid(s_tvalid));
