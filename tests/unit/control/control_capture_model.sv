// Lane side of the capture handshake: request in, done out.
module control_capture_model
  import control_tb_pkg::*;
(
  input  logic lane_clk,
  input  int   seed,
  input  int   capture_cycles,
  input  logic hold,
  input  int   done_linger,
  input  logic arm_request,
  output logic capture_done,
  output int   captures_completed,
  output int   captures_aborted,
  output logic capturing
);

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_ARMED,
    LANE_CAPTURING,
    LANE_DONE
  } lane_state_t;

  logic [63:0] state;
  logic        request_first;
  logic        request_seen;
  lane_state_t lane_state;
  int          left;

  assign capturing = lane_state == LANE_CAPTURING;

  initial begin
    #1;
    state = random_seed(seed, 37);
    lane_state = LANE_IDLE;
    capture_done = 1'b0;
    captures_completed = 0;
    captures_aborted = 0;
  end

  always @(posedge lane_clk) begin
    state = random_step(state);
    request_first <= arm_request;
    request_seen <= request_first;
    case (lane_state)
      LANE_IDLE: begin
        if (request_seen) begin
          lane_state = LANE_ARMED;
          left = int'(state[3:0]);
        end
      end
      LANE_ARMED: begin
        if (!request_seen) begin
          lane_state = LANE_IDLE;
          captures_aborted <= captures_aborted + 1;
        end
        else if (left == 0) begin
          lane_state = LANE_CAPTURING;
          left = capture_cycles;
        end
        else begin
          left--;
        end
      end
      LANE_CAPTURING: begin
        if (!request_seen) begin
          lane_state = LANE_IDLE;
          captures_aborted <= captures_aborted + 1;
        end
        else if (!hold) begin
          if (left == 0) begin
            lane_state = LANE_DONE;
            left = done_linger;
            capture_done <= 1'b1;
            captures_completed <= captures_completed + 1;
          end
          else begin
            left--;
          end
        end
      end
      default: begin
        if (request_seen) begin
          left = done_linger;
        end
        else if (left > 0) begin
          left--;
        end
        else begin
          lane_state = LANE_IDLE;
          capture_done <= 1'b0;
        end
      end
    endcase
  end

endmodule
