// AES-128 engine, three lanes

// Cycle numbers below count from the start cycle (cycle 0). The engine is busy in cycles
// 1 to 30 and raises done in cycle 31, in which a new start can be taken. key and blocks_in
// are read in the start cycle only.
module vi_aes (
  input  logic         clk,
  input  logic         rst_active,
  input  logic         scan_en,
  input  logic [127:0] key,
  input  logic         start,
  input  logic [2:0]   start_lanes,
  input  logic [383:0] blocks_in,
  output logic         ready,
  output logic         done,
  output logic [2:0]   done_lanes,
  output logic [383:0] blocks_out
);

  localparam logic [4:0] LAST_CYCLE = 5'd30;

  logic         busy;
  logic [4:0]   cycle;
  logic [4:0]   cycle_next;
  logic         mix_bypass;
  logic         key_update;
  logic         key_update_next;
  logic         hold_lane0;
  logic [7:0]   round_constant;
  logic         gate_enable;
  logic         gated_clk;
  logic [127:0] round_key;
  logic [127:0] stored_key;

  assign ready = !busy;

  // Cycle counter and done
  assign cycle_next = busy ? cycle + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    if (rst_active) begin
      busy <= 1'b0;
      cycle <= '0;
      done <= 1'b0;
      done_lanes <= '0;
    end else begin
      done <= busy && (cycle == LAST_CYCLE);
      if (busy) begin
        cycle <= cycle_next;
        if (cycle == LAST_CYCLE) begin
          busy <= 1'b0;
        end
      end else if (start) begin
        busy <= 1'b1;
        cycle <= cycle_next;
        done_lanes <= start_lanes;
      end
    end
  end

  // Round key r is new in cycle 3r - 1
  always_comb begin
    case (cycle_next)
      5'd2, 5'd5, 5'd8, 5'd11, 5'd14, 5'd17, 5'd20, 5'd23, 5'd26, 5'd29: key_update_next = 1'b1;
      default: key_update_next = 1'b0;
    endcase
  end

  // Datapath controls, registered one cycle ahead
  // Stage 3 skips MixColumns in cycle 1 (lane 2's initial AddRoundKey) and in cycles 29
  // and 30 (last round of lanes 0 and 1).
  always_ff @(posedge clk) begin
    if (rst_active) begin
      mix_bypass <= 1'b0;
      key_update <= 1'b0;
      hold_lane0 <= 1'b0;
      round_constant <= '0;
    end else begin
      mix_bypass <= (cycle_next == 5'd1) || (cycle_next == 5'd29) || (cycle_next == 5'd30);
      key_update <= key_update_next;
      hold_lane0 <= cycle_next == LAST_CYCLE;
      if (!busy) begin
        round_constant <= 8'h01;
      end else if (key_update) begin
        round_constant <= {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
      end
    end
  end

  // Datapath clock
  assign gate_enable = busy || start || rst_active;

  vi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  vi_aes_key u_key (
    .clk            (gated_clk),
    .rst_active     (rst_active),
    .load           (!busy),
    .update         (key_update),
    .round_constant (round_constant),
    .key            (key),
    .round_key      (round_key),
    .stored_key     (stored_key)
  );

  vi_aes_round u_round (
    .clk        (gated_clk),
    .rst_active (rst_active),
    .load       (!busy),
    .mix_bypass (mix_bypass),
    .hold_lane0 (hold_lane0),
    .key        (key),
    .round_key  (round_key),
    .last_key   (stored_key),
    .blocks_in  (blocks_in),
    .blocks_out (blocks_out)
  );

endmodule
