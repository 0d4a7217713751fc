// Recursion against release 1.2

module tdec_recursion_miter #(
  parameter int LANES     = 16,
  parameter bit FORWARD   = 1'b1,
  parameter bit NORMALIZE = 1'b1
) (
  input logic              clk,
  input logic              test_mode,
  input logic [1:0]        phase,
  input logic              phase_en,
  input logic              step_en,
  input logic              clear,
  input logic              load,
  input logic [15:0][10:0] load_metrics,
  input logic [15:0][8:0]  branch
);

  logic [15:0][10:0] metrics;
  logic [15:0][10:0] acs_metrics;
  logic [15:0][10:0] reference_metrics;
  logic [15:0][10:0] reference_acs_metrics;
  logic [10:0] offset;
  logic [LANES-1:0] linked;
  logic step_clk;
  logic started = 1'b0;
  logic stepped = 1'b0;

  tdec_recursion #(
    .LANES     (LANES),
    .FORWARD   (FORWARD),
    .NORMALIZE (NORMALIZE)
  ) u_recursion (
    .clk          (clk),
    .test_mode    (test_mode),
    .phase        (phase),
    .phase_en     (phase_en),
    .step_en      (step_en),
    .clear        (clear),
    .load         (load),
    .load_metrics (load_metrics),
    .branch       (branch),
    .metrics      (metrics),
    .acs_metrics  (acs_metrics)
  );

  tdec_recursion_1_2 #(
    .LANES     (LANES),
    .FORWARD   (FORWARD),
    .NORMALIZE (NORMALIZE)
  ) u_reference (
    .clk          (clk),
    .test_mode    (test_mode),
    .phase        (phase),
    .phase_en     (phase_en),
    .step_en      (step_en),
    .clear        (clear),
    .load         (load),
    .load_metrics (load_metrics),
    .branch       (branch),
    .metrics      (reference_metrics),
    .next_metrics (),
    .acs_metrics  (reference_acs_metrics)
  );

  // Follow the steps on a gated clock like the state's.
  // Neither state register has a reset, so the outputs are compared from the first clear or load on.
  tdec_clock_gate u_step_gate (
    .clk     (clk),
    .en      (step_en),
    .test_en (test_mode),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    started <= started | clear | load;
    stepped <= stepped | (started & ~clear & ~load);
  end

  // Take state 0 as the offset that the new register keeps over release 1.2's
  assign offset = NORMALIZE ? u_recursion.state[0] : '0;

  // Link each new lane to release 1.2's lane. The script cuts the outputs of both, so these assumptions
  // are all that drives them. Both are proved on the lanes for every input: metrics raised by one
  // offset raise the winner by that offset, and so two such lanes keep their spread. The spread is
  // given as well because the solver does not find it through the multiplexers in front of the
  // register within minutes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] aligned;

    for (genvar u = 0; u < 4; u++) begin : g_input
      assign aligned[u] = 11'(u_recursion.g_lane[lane].lane_metric[u] - offset)
                          == u_reference.g_lane[lane].lane_metric[u];
    end

    assign linked[lane] = &aligned
                          && u_recursion.g_lane[lane].lane_branch == u_reference.g_lane[lane].lane_branch;

    always_comb begin
      if (linked[lane]) begin
        lane_offset: assume (u_recursion.lane_best[lane] == 11'(u_reference.lane_best[lane] + offset));
      end
      if (linked[lane] && linked[0]) begin
        lane_spread: assume (11'(u_recursion.lane_best[lane] - u_recursion.lane_best[0])
                             == 11'(u_reference.lane_best[lane] - u_reference.lane_best[0]));
      end
    end
  end

  // Compare the outputs once both recursions have started
  always_comb begin
    if (started) begin
      metrics_equal: assert (metrics == reference_metrics);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_state
    always_comb begin
      if (started) begin
        acs_offset: assert (acs_metrics[s] == 11'(reference_acs_metrics[s] + offset));
      end
    end
  end

  // Reach a step of the lanes after a start, so that the assumptions are seen to leave one
  always_comb begin
    lanes_stepped: cover (stepped && metrics[1] != '0);
  end

endmodule
