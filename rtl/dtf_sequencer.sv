// Match sequencer with an ordering window and a retry timer.
module dtf_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       match_a,
  input  logic       match_b,
  input  logic       order,
  input  logic       retry,
  input  logic [7:0] window,
  input  logic [7:0] retry_length,
  output logic       cond_primary,
  output logic       cond_secondary
);

  logic [7:0] window_count;
  logic [7:0] retry_count;
  logic       window_open;
  logic       retry_open;
  logic       primary;
  logic       secondary;

  // CONDITION
  assign window_open = |window_count;
  assign retry_open  = |retry_count;
  assign primary     = order ? (match_b & window_open) : match_a;
  assign secondary   = retry ? (primary & retry_open) : match_b;

  // TIMERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      retry_count  <= '0;
    end else begin
      window_count <= match_a ? window : window_count - {7'd0, window_open};
      retry_count  <= primary ? retry_length : retry_count - {7'd0, retry_open};
    end
  end

  // CONDITION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cond_primary   <= 1'b0;
      cond_secondary <= 1'b0;
    end else begin
      cond_primary   <= primary;
      cond_secondary <= secondary;
    end
  end

endmodule
