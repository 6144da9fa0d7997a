// Skip elasticity: applies an add or drop request at the first SKP block after its marker.
module rxlane_skip
  import rxfab_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] proto,
  input  logic       flush,
  input  logic       block_cycle,      // a block is at the framer
  input  logic       marker_written,
  input  logic       skip_written,
  input  logic       sk_req,
  input  logic       sk_drop,
  input  logic [1:0] sk_marker,
  output logic       sk_done,
  output logic       short_entry,      // the SKP block written now gets three words
  output logic       extra_entry,      // one more entry of one SKP word this cycle
  output logic       late_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_MARKER,
    WAIT_SKIP,
    ADD,
    DONE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] marker_count;           // markers written since the last flush
  logic       usb_mode;
  logic       finish;

  assign usb_mode = (proto == PROTO_USB4) || (proto == PROTO_USB32);

  // MARKER COUNT
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      marker_count <= '0;
    end else if (marker_written) begin
      marker_count <= marker_count + 2'd1;
    end
  end

  // REQUEST
  // A new request is checked in a cycle without a block, so the marker count
  // cannot move under the check. A flush abandons the request.
  always_comb begin
    state_next = state;
    finish = 1'b0;
    short_entry = 1'b0;
    late_error = 1'b0;
    case (state)
      IDLE: begin
        if (sk_req && !block_cycle) begin
          if (!usb_mode || flush) begin
            state_next = DONE;
            finish = 1'b1;
          end else if (sk_marker == marker_count - 2'd1) begin
            state_next = DONE;
            finish = 1'b1;
            late_error = 1'b1;
          end else begin
            state_next = WAIT_MARKER;
          end
        end
      end
      WAIT_MARKER: begin
        if (flush) begin
          state_next = DONE;
          finish = 1'b1;
        end else if (marker_written && (marker_count == sk_marker)) begin
          state_next = WAIT_SKIP;
        end
      end
      WAIT_SKIP: begin
        if (flush) begin
          state_next = DONE;
          finish = 1'b1;
        end else if (skip_written) begin
          if (sk_drop) begin
            short_entry = 1'b1;
            state_next = DONE;
            finish = 1'b1;
          end else begin
            state_next = ADD;
          end
        end
      end
      ADD: begin
        state_next = DONE;
        finish = 1'b1;
      end
      DONE: begin
        if (!sk_req) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign extra_entry = state == ADD;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sk_done <= 1'b0;
    end else begin
      state <= state_next;
      sk_done <= finish;
    end
  end

endmodule
