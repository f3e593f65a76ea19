// AES job scheduler of the sequencer

module vi_seq_crypto #(
  parameter int AES_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_active,

  // Job: four keystream blocks and a context mask, or a node mask alone
  input  logic         job_start,
  input  logic         job_node,
  input  logic [57:0]  job_addr,
  input  logic [55:0]  job_counter,
  output logic         job_done,
  output logic         job_busy,
  output logic [511:0] keystream,
  output logic [63:0]  mask,

  // Engines, engine e at bit e or lane group e
  output logic [1:0]   engine_start,
  output logic [5:0]   engine_lanes,
  output logic [767:0] engine_blocks,
  input  logic [1:0]   engine_ready,
  input  logic [1:0]   engine_done,
  input  logic [767:0] engine_out
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH_A,
    WAIT_A,
    LAUNCH_B,
    WAIT_B,
    DONE
  } state_t;

  state_t       state;
  logic         node_job;
  logic [57:0]  addr;
  logic [55:0]  counter;
  logic [383:0] group_a;
  logic [383:0] group_b;
  logic [2:0]   lanes_b;

  // Nonces: {type, address bits 63:6, counter, block, 10 zero bits}
  assign group_a = {2'd0, addr, counter, 2'd2, 10'd0,
                    2'd0, addr, counter, 2'd1, 10'd0,
                    2'd0, addr, counter, 2'd0, 10'd0};
  assign group_b = {128'd0,
                    node_job ? 2'd2 : 2'd1, addr, counter, 2'd0, 10'd0,
                    2'd0, addr, counter, 2'd3, 10'd0};
  assign lanes_b = node_job ? 3'b010 : 3'b011;

  assign job_done = state == DONE;
  assign job_busy = (state != IDLE) && (state != DONE);

  // Job parameters
  always_ff @(posedge clk) begin
    if (rst_active) begin
      node_job <= 1'b0;
      addr <= '0;
      counter <= '0;
    end else if (job_start) begin
      node_job <= job_node;
      addr <= job_addr;
      counter <= job_counter;
    end
  end

  generate
    if (AES_ENGINES == 2) begin : two_engines

      // Engine 0 takes keystream blocks 0 to 2, engine 1 block 3 and the mask, in one pass
      logic pending_0;
      logic pending_1;

      assign engine_start[0] = (state == LAUNCH_A) && !node_job && engine_ready[0] &&
                               engine_ready[1];
      assign engine_start[1] = (state == LAUNCH_A) && engine_ready[1] &&
                               (node_job || engine_ready[0]);
      assign engine_lanes = {lanes_b, 3'b111};
      assign engine_blocks = {group_b, group_a};
      assign keystream = {engine_out[511:384], engine_out[383:0]};
      assign mask = engine_out[575:512];

      always_ff @(posedge clk) begin
        if (rst_active) begin
          state <= IDLE;
          pending_0 <= 1'b0;
          pending_1 <= 1'b0;
        end else begin
          case (state)
            LAUNCH_A: begin
              if (engine_start[1]) begin
                pending_0 <= engine_start[0];
                pending_1 <= 1'b1;
                state <= WAIT_A;
              end
            end
            WAIT_A: begin
              if (engine_done[0]) begin
                pending_0 <= 1'b0;
              end
              if (engine_done[1]) begin
                pending_1 <= 1'b0;
              end
              if ((!pending_0 || engine_done[0]) && (!pending_1 || engine_done[1])) begin
                state <= DONE;
              end
            end
            default: begin
            end
          endcase
          if (job_start) begin
            state <= LAUNCH_A;
          end
        end
      end

    end else begin : one_engine

      // One engine: keystream blocks 0 to 2 first, then block 3 and the mask
      logic [383:0] keystream_low;

      assign engine_start[0] = (((state == LAUNCH_A) && !node_job) || (state == LAUNCH_B)) &&
                               engine_ready[0];
      assign engine_start[1] = 1'b0;
      assign engine_lanes = {3'b000, (state == LAUNCH_A) ? 3'b111 : lanes_b};
      assign engine_blocks = {384'd0, (state == LAUNCH_A) ? group_a : group_b};
      assign keystream = {engine_out[127:0], keystream_low};
      assign mask = engine_out[191:128];

      always_ff @(posedge clk) begin
        if (rst_active) begin
          state <= IDLE;
          keystream_low <= '0;
        end else begin
          case (state)
            LAUNCH_A: begin
              if (node_job) begin
                state <= LAUNCH_B;
              end else if (engine_start[0]) begin
                state <= WAIT_A;
              end
            end
            WAIT_A: begin
              if (engine_done[0]) begin
                keystream_low <= engine_out[383:0];
                state <= LAUNCH_B;
              end
            end
            LAUNCH_B: begin
              if (engine_start[0]) begin
                state <= WAIT_B;
              end
            end
            WAIT_B: begin
              if (engine_done[0]) begin
                state <= DONE;
              end
            end
            default: begin
            end
          endcase
          if (job_start) begin
            state <= LAUNCH_A;
          end
        end
      end

    end
  endgenerate

  // Jobs are started only between jobs
  always_ff @(posedge clk) begin
    if (!rst_active && job_start) begin
      assert ((state == IDLE) || (state == DONE))
        else $error("AES job started while one is running");
    end
  end

endmodule
