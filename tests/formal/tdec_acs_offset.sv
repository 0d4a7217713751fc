// Offset lemma of the add-compare-select lane

module tdec_acs_offset (
  input logic [3:0][10:0] metric,
  input logic [3:0][8:0]  branch,
  input logic [10:0]      offset
);

  logic [3:0][10:0] shifted;
  logic [10:0] best;
  logic [10:0] shifted_best;

  // Add one offset to every metric modulo 2^11
  for (genvar u = 0; u < 4; u++) begin : g_shift
    assign shifted[u] = metric[u] + offset;
  end

  tdec_acs u_plain (
    .metric (metric),
    .branch (branch),
    .best   (best)
  );

  tdec_acs u_shifted (
    .metric (shifted),
    .branch (branch),
    .best   (shifted_best)
  );

  // Check that the offset passes through to the winner
  always_comb begin
    best_shifted: assert (shifted_best == 11'(best + offset));
  end

endmodule
