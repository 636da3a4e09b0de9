// Pair rule of the job queue, bound into the walker for the simulator's testbench runs

// Lane 1 loads the shared next-header register three edges after its job leaves the queue.
// The register still holds lane 1's group then only because the pair that holds a lane 1
// job never starts a later group. A lane 1 that loads on every job shows nothing at the
// copy ports, so we check the rule on the pair itself. The sign-off testbench may not reach
// inside the design, so this file stays out of design.json.
module lre_pair_check (
  input logic clk,
  input logic rst,
  input logic lane0_valid,
  input lre_pkg::job_t lane0_job,
  input logic lane1_valid,
  input lre_pkg::job_t lane1_job
);

  pair_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lane1_valid |-> lane0_valid && !(lane0_job.first && lane1_job.first))
    else $error("pair rule broken: lane 0 valid %b first %b, lane 1 first %b", $sampled(lane0_valid),
                $sampled(lane0_job.first), $sampled(lane1_job.first));

endmodule

bind lre_walker lre_pair_check u_pair_check (
  .clk(clk),
  .rst(rst),
  .lane0_valid(lane0_job_valid),
  .lane0_job(lane0_job),
  .lane1_valid(lane1_job_valid),
  .lane1_job(lane1_job)
);
