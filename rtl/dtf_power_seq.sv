// Power-state sequencer of the switched tile rail VDD_TRIG.
module dtf_power_seq #(
  parameter int POSITIONS = 8      // stages of the control pipeline along the strip
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic pwr_on,             // PWR_CTRL.ON
  input  logic trig_pwr_good,      // asynchronous, from the regulator
  input  logic ring_idle,          // ring node has no frame in flight
  output logic trig_pwr_req,
  output logic tile_isolate,       // 1 closes the clamps, gated by scan mode after the pipeline
  output logic ring_bypass,        // 1 routes the ring around every tile
  output logic tile_clock_enable,
  output logic tile_rst_n,
  output logic quiesce,
  output logic status_on,
  output logic status_busy,
  output logic status_good,
  output logic fault               // one-cycle pulse on an unrequested loss of power
);

  typedef enum logic [3:0] {
    OFF,
    WAIT_LOW,
    WAIT_GOOD,
    TILE_RESET,
    TILE_SETTLE,
    QUIESCE_UP,
    JOIN,
    ON,
    QUIESCE_DOWN,
    RESET_DOWN,
    CLOCK_DOWN
  } state_t;

  localparam logic [4:0] RESET_CYCLES   = 5'd15;   // count of 16 tile clock edges
  localparam logic [4:0] SETTLE_CYCLES  = 5'd3;
  localparam logic [4:0] QUIESCE_CYCLES = 5'd31;   // 32 idle cycles, above the 29-cycle ring transit
  // Each control reaches tile position t after t+1 pipeline stages, so a
  // step that must follow another at every position waits for the spread.
  localparam logic [4:0] SPREAD_CYCLES  = 5'(POSITIONS);
  localparam logic [4:0] DOWN_CYCLES    = 5'd3 + SPREAD_CYCLES;

  state_t     state_q;
  logic [4:0] count_q;
  logic       req_q;
  logic       iso_q;
  logic       bypass_q;
  logic       clock_enable_q;
  logic       tile_rst_n_q;
  logic       quiesce_q;
  logic       fault_q;
  logic       good;
  logic       power_lost;

  // REGULATOR SYNCHRONIZER
  dtf_sync u_good_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (trig_pwr_good),
    .q     (good)
  );

  assign power_lost = !good;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= OFF;
      count_q        <= '0;
      req_q          <= 1'b0;
      iso_q          <= 1'b1;
      bypass_q       <= 1'b1;
      clock_enable_q <= 1'b0;
      tile_rst_n_q   <= 1'b0;
      quiesce_q      <= 1'b0;
      fault_q        <= 1'b0;
    end else begin
      fault_q <= 1'b0;
      case (state_q)
        OFF: begin
          if (pwr_on) begin
            state_q <= WAIT_LOW;
          end
        end

        // A good level left over from an earlier request is never taken as
        // the answer, so the request waits for the regulator to show low.
        WAIT_LOW: begin
          if (!pwr_on) begin
            state_q <= OFF;
          end else if (!good) begin
            req_q   <= 1'b1;
            state_q <= WAIT_GOOD;
          end
        end

        WAIT_GOOD: begin
          if (good) begin
            clock_enable_q <= 1'b1;
            count_q        <= RESET_CYCLES;
            state_q        <= TILE_RESET;
          end
        end

        TILE_RESET: begin
          if (power_lost) begin
            fault_q        <= pwr_on;
            tile_rst_n_q   <= 1'b0;
            count_q        <= DOWN_CYCLES;
            state_q        <= RESET_DOWN;
          end else if (count_q == '0) begin
            tile_rst_n_q <= 1'b1;
            count_q      <= SETTLE_CYCLES;
            state_q      <= TILE_SETTLE;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        TILE_SETTLE: begin
          if (power_lost) begin
            fault_q      <= pwr_on;
            tile_rst_n_q <= 1'b0;
            count_q      <= DOWN_CYCLES;
            state_q      <= RESET_DOWN;
          end else if (count_q == '0) begin
            quiesce_q <= 1'b1;
            count_q   <= QUIESCE_CYCLES;
            state_q   <= QUIESCE_UP;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        // The bypass moves only after the internal ring has been empty for
        // the full count, so no word is dropped or sent twice.
        QUIESCE_UP: begin
          if (power_lost) begin
            fault_q      <= pwr_on;
            quiesce_q    <= 1'b0;
            tile_rst_n_q <= 1'b0;
            count_q      <= DOWN_CYCLES;
            state_q      <= RESET_DOWN;
          end else if (!ring_idle) begin
            count_q <= QUIESCE_CYCLES;
          end else if (count_q == '0) begin
            bypass_q  <= 1'b0;
            iso_q     <= 1'b0;
            count_q   <= SPREAD_CYCLES;
            state_q   <= JOIN;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        // The ring stays quiet until the bypass has moved at every position.
        JOIN: begin
          if (power_lost) begin
            fault_q   <= pwr_on;
            iso_q     <= 1'b1;
            count_q   <= QUIESCE_CYCLES;
            state_q   <= QUIESCE_DOWN;
          end else if (count_q == '0) begin
            quiesce_q <= 1'b0;
            state_q   <= ON;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        ON: begin
          if (power_lost) begin
            fault_q   <= pwr_on;
            iso_q     <= 1'b1;
            quiesce_q <= 1'b1;
            count_q   <= QUIESCE_CYCLES;
            state_q   <= QUIESCE_DOWN;
          end else if (!pwr_on) begin
            quiesce_q <= 1'b1;
            count_q   <= QUIESCE_CYCLES;
            state_q   <= QUIESCE_DOWN;
          end
        end

        QUIESCE_DOWN: begin
          if (power_lost) begin
            iso_q <= 1'b1;
          end
          if (!ring_idle) begin
            count_q <= QUIESCE_CYCLES;
          end else if (count_q == '0) begin
            iso_q        <= 1'b1;
            bypass_q     <= 1'b1;
            tile_rst_n_q <= 1'b0;
            count_q      <= DOWN_CYCLES;
            state_q      <= RESET_DOWN;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        RESET_DOWN: begin
          if (count_q == '0) begin
            clock_enable_q <= 1'b0;
            count_q        <= SPREAD_CYCLES;
            state_q        <= CLOCK_DOWN;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        // The request falls only once every tile clock has stopped.
        CLOCK_DOWN: begin
          if (count_q == '0) begin
            req_q     <= 1'b0;
            quiesce_q <= 1'b0;
            state_q   <= OFF;
          end else begin
            count_q <= count_q - 5'd1;
          end
        end

        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  // OUTPUTS
  // Scan shifts through the request register, so scan mode holds the
  // request on. The clamps are opened at the end of the control pipeline.
  assign trig_pwr_req      = req_q || scan_mode;
  assign tile_isolate      = iso_q;
  assign ring_bypass       = bypass_q;
  assign tile_clock_enable = clock_enable_q;
  assign tile_rst_n        = tile_rst_n_q;
  assign quiesce           = quiesce_q;
  assign status_on         = (state_q == ON);
  assign status_busy       = (state_q != ON) && (state_q != OFF);
  assign status_good       = good;
  assign fault             = fault_q;

endmodule
