// Toggle counts of the netlist's nets
`timescale 1ps/1ps

module power_counts;

  // The nets are watched in words of 64, so that the bench has one process for each word. With one
  // process for each net, the simulator falls back to a build that runs several times slower.
  localparam int NETS = `POWER_NETS;
  localparam int WORDS = (NETS + 63) / 64;

  longint unsigned toggles [NETS];
  longint unsigned high_ps [NETS];
  longint unsigned rose_ps [NETS];
  logic [63:0] levels [WORDS];

  // Count the changed bits of one word
  // A change at time zero sets the starting level and is no toggle, so a net that reset drives high
  // from the start draws no switching power for it.
  function automatic void count(int word, logic [63:0] value);
    logic [63:0] changed;
    logic [63:0] lowest;
    int index;
    changed = value ^ levels[word];
    levels[word] = value;
    while (changed != 0) begin
      lowest = changed & -changed;
      changed = changed ^ lowest;
      index = word * 64 + $clog2(lowest);
      if ($time != 0) toggles[index]++;
      if ((value & lowest) != 0) rose_ps[index] = $time;
      else high_ps[index] += $time - rose_ps[index];
    end
  endfunction

  // Write every net's toggles and time high since time zero
  function automatic void write(string path);
    int file;
    longint unsigned high;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "power: cannot write %s", path);
    $fwrite(file, "time_ps %0d nets %0d\n", $time, NETS);
    for (int index = 0; index < NETS; index++) begin
      high = high_ps[index] + (levels[index / 64][index % 64] ? $time - rose_ps[index] : 0);
      $fwrite(file, "%0d %0d\n", toggles[index], high);
    end
    $fclose(file);
  endfunction

  `include "power_words.svh"

endmodule

bind keflavik_dpd power_counts u_power_counts ();
