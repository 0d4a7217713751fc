// Lanes of release 2.0 against release 1.2

module tdec_acs_link (
  input logic [1:0][3:0][10:0] metric,
  input logic [1:0][3:0][8:0]  branch,
  input logic [10:0]           offset
);

  logic [1:0][3:0][10:0] shifted;
  logic [1:0][10:0] best;
  logic [1:0][10:0] reference_best;

  // Compare two lanes, each raised by the same offset modulo 2^11 over its release 1.2 lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar u = 0; u < 4; u++) begin : g_shift
      assign shifted[lane][u] = metric[lane][u] + offset;
    end

    tdec_acs u_lane (
      .metric (shifted[lane]),
      .branch (branch[lane]),
      .best   (best[lane])
    );

    tdec_acs_1_2 u_reference (
      .metric (metric[lane]),
      .branch (branch[lane]),
      .best   (reference_best[lane])
    );

    always_comb begin
      lane_offset: assert (best[lane] == 11'(reference_best[lane] + offset));
    end
  end

  // Check that the spread between the lanes is release 1.2's
  always_comb begin
    lane_spread: assert (11'(best[1] - best[0]) == 11'(reference_best[1] - reference_best[0]));
  end

endmodule
