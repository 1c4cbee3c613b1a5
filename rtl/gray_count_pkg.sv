// Gray-code event counting
//
// A free-running event counter that crosses into another clock domain keeps
// its count in one Gray-code register and nothing else, so that it has no
// second copy (a binary count) that could disagree with it. Any start state is
// a valid count: the reader takes its baseline when its own reset ends.

package gray_count_pkg;

  // Next value of a 16-bit Gray count: flip bit 0 on even parity, else the
  // bit above the lowest one that is set (bit 15 when that is bit 14 or 15).
  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] lowest;
    logic [15:0] flip;
    for (int i = 0; i < 16; i++) begin
      lowest[i] = gray[i];
      for (int p = 0; p < i; p++) begin
        lowest[i] &= !gray[p];
      end
    end
    flip = {lowest[14:0], 1'b0};
    flip[15] = lowest[14] || lowest[15];
    if (!(^gray)) begin
      flip = 16'd1;
    end
    return gray ^ flip;
  endfunction

endpackage
