// ============================================================================
// pfe_walker_table.sv : walker state, pointers and finished records
// ============================================================================
module pfe_walker_table
  import pfe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  // header load
  input  logic                   allocate,
  output logic [WALKER_W-1:0]    free_walker,
  input  logic                   load_done,
  input  logic [WALKER_W-1:0]    load_walker,
  input  logic [HANDLE_W-1:0]    load_handle,
  input  logic                   diagram_valid,

  // lanes
  output logic [WALKERS-1:0]     request [BANKS],
  output logic [BANK_ADDR_W-1:0] node_row [WALKERS],
  input  logic [WALKERS-1:0]     grant [BANKS],
  input  logic                   step_valid [BANKS],
  input  logic [WALKER_W-1:0]    step_walker [BANKS],
  input  logic                   step_finish [BANKS],
  input  logic [VERDICT_W-1:0]   step_verdict [BANKS],
  input  logic [RULE_W-1:0]      step_rule [BANKS],
  input  logic [PTR_W-1:0]       step_next [BANKS],

  // result queue
  output logic [WALKERS-1:0]     done,
  output logic [RECORD_W-1:0]    record [WALKERS],
  input  logic [WALKERS-1:0]     take
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    LOAD = 2'd1,
    WALK = 2'd2,
    DONE = 2'd3
  } walker_state_t;

  walker_state_t          state     [WALKERS];
  logic [WALKERS-1:0]     in_flight;
  logic [PTR_W-1:0]       pointer   [WALKERS];
  logic [STEP_W-1:0]      steps     [WALKERS];
  logic [HANDLE_W-1:0]    handle    [WALKERS];
  logic [VERDICT_W-1:0]   verdict   [WALKERS];
  logic [RULE_W-1:0]      rule      [WALKERS];

  // ---------------------------------------------------------------- allocation
  logic [WALKERS-1:0] free;
  logic [WALKERS-1:0] first_free;
  logic [WALKERS-1:0] loaded;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      free[w]   = state[w] == FREE;
      loaded[w] = load_done && load_walker == WALKER_W'(w);
    end
  end

  always_comb begin
    first_free  = '0;
    free_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (free[w]) begin
        first_free    = '0;
        first_free[w] = 1'b1;
        free_walker   = WALKER_W'(w);
      end
    end
  end

  // ---------------------------------------------------------------- lane requests
  logic [WALKERS-1:0] ready;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      ready[w]    = state[w] == WALK && !in_flight[w];
      node_row[w] = pointer[w][PTR_W-1:2];
    end
    for (int l = 0; l < BANKS; l++) begin
      for (int w = 0; w < WALKERS; w++) begin
        request[l][w] = ready[w] && pointer[w][1:0] == 2'(l);
      end
    end
  end

  // ---------------------------------------------------------------- step results
  // A walker is in flight on one lane at most, so the lane results are
  // merged with an OR. finish also covers the step limit, which is read only
  // together with a result.
  logic [WALKERS-1:0]   granted;
  logic [WALKERS-1:0]   stepped;
  logic [WALKERS-1:0]   finish;
  logic [VERDICT_W-1:0] result_verdict [WALKERS];
  logic [RULE_W-1:0]    result_rule    [WALKERS];
  logic [PTR_W-1:0]     result_next    [WALKERS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      granted[w]        = 1'b0;
      stepped[w]        = 1'b0;
      finish[w]         = steps[w] == STEP_W'(STEP_LIMIT - 1);
      result_verdict[w] = '0;
      result_rule[w]    = '0;
      result_next[w]    = '0;
      for (int l = 0; l < BANKS; l++) begin
        logic hit;
        hit               = step_valid[l] && step_walker[l] == WALKER_W'(w);
        granted[w]        = granted[w] | grant[l][w];
        stepped[w]        = stepped[w] | hit;
        finish[w]         = finish[w] | (hit && step_finish[l]);
        result_verdict[w] = result_verdict[w] | ({VERDICT_W{hit}} & step_verdict[l]);
        result_rule[w]    = result_rule[w] | ({RULE_W{hit}} & step_rule[l]);
        result_next[w]    = result_next[w] | ({PTR_W{hit}} & step_next[l]);
      end
    end
  end

  // ---------------------------------------------------------------- walker state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WALKERS; w++) begin
        state[w] <= FREE;
      end
      in_flight <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        case (state[w])
          FREE: begin
            if (allocate && first_free[w]) begin
              state[w] <= LOAD;
            end
          end
          LOAD: begin
            if (loaded[w]) begin
              state[w] <= diagram_valid ? WALK : DONE;
            end
          end
          WALK: begin
            if (stepped[w] && finish[w]) begin
              state[w] <= DONE;
            end
          end
          DONE: begin
            if (take[w]) begin
              state[w] <= FREE;
            end
          end
        endcase
      end
      in_flight <= (in_flight & ~stepped) | granted;
    end
  end

  // ---------------------------------------------------------------- walk data
  // The error verdict is loaded with every header and kept when the diagram
  // is not valid.
  always_ff @(posedge core_clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (loaded[w]) begin
        pointer[w] <= '0;
        steps[w]   <= '0;
        handle[w]  <= load_handle;
        verdict[w] <= VERDICT_ERROR;
        rule[w]    <= {CAUSE_NO_DIAGRAM, PTR_W'(0)};
      end else if (stepped[w]) begin
        if (finish[w]) begin
          verdict[w] <= result_verdict[w];
          rule[w]    <= result_rule[w];
        end else begin
          pointer[w] <= result_next[w];
          steps[w]   <= steps[w] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- records
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      done[w]   = state[w] == DONE;
      record[w] = {handle[w], verdict[w], rule[w]};
    end
  end

  // ---------------------------------------------------------------- checks
  // A step without a lane conflict returns the walker to its lanes exactly
  // four cycles after the grant. Grants older than a reset are not checked.
  for (genvar w = 0; w < WALKERS; w++) begin : g_step_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      $past(granted[w] && rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
      |-> ready[w] || state[w] == DONE);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      ready[w] |-> !($past(granted[w], 1) || $past(granted[w], 2) || $past(granted[w], 3)));
  end

endmodule
