// March C- sequencer broadcast to the BIST collars of all eight lanes.
module rxfab_bist (
  input  logic        clk,             // gated BIST clock
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,

  // COLLAR COMMANDS, broadcast
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [4:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_checker,
  output logic        bist_clear,

  // COLLAR RESULTS, bit 3i + m for macro m of lane i
  input  logic [23:0] bist_fail,

  // STATUS
  output logic        done,
  output logic        pass,
  output logic        running,
  output logic [23:0] failmap
);

  // A read command passes the sequencer and collar input registers, and its compare lands
  // two cycles after that. Eight cycles cover the last compare and the sticky bit's register.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    PHASE_IDLE  = 2'd0,
    PHASE_CLEAR = 2'd1,
    PHASE_MARCH = 2'd2,
    PHASE_DRAIN = 2'd3
  } bist_phase_t;

  bist_phase_t phase_q;
  logic [2:0]  element_q;          // 0 w0, 1 r0w1, 2 r1w0, 3 r0w1 down, 4 r1w0 down, 5 r0
  logic        second_q;           // write half of a read-write element
  logic [4:0]  address_q;
  logic        background_q;       // 0 solid, 1 checkerboard
  logic [3:0]  drain_q;

  // ELEMENT DECODE
  logic element_pair;
  logic element_down;
  logic element_value;
  logic operation_read;
  logic operation_write;
  logic operation_data;
  logic element_last_address;
  logic march_last;

  assign element_pair         = (element_q != 3'd0) && (element_q != 3'd5);
  assign element_down         = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_value        = (element_q == 3'd2) || (element_q == 3'd4);
  assign operation_read       = (element_q == 3'd5) || (element_pair && !second_q);
  assign operation_write      = !operation_read;
  assign operation_data       = (element_q == 3'd0) ? 1'b0 : (element_value ^ second_q);
  assign element_last_address = element_down ? (address_q == 5'd0) : (address_q == 5'd31);
  assign march_last           = (element_q == 3'd5) && element_last_address && background_q;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q      <= PHASE_IDLE;
      element_q    <= 3'd0;
      second_q     <= 1'b0;
      address_q    <= 5'd0;
      background_q <= 1'b0;
      drain_q      <= 4'd0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start && mbist_mode) begin
            phase_q <= PHASE_CLEAR;
          end
          element_q    <= 3'd0;
          second_q     <= 1'b0;
          address_q    <= 5'd0;
          background_q <= 1'b0;
        end
        PHASE_CLEAR: begin
          phase_q <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (element_pair && !second_q) begin
            second_q <= 1'b1;
          end else if (march_last) begin
            phase_q <= PHASE_DRAIN;
            drain_q <= DRAIN_CYCLES;
          end else if (element_last_address) begin
            second_q <= 1'b0;
            if (element_q == 3'd5) begin
              element_q    <= 3'd0;
              address_q    <= 5'd0;
              background_q <= 1'b1;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 5'd31 : 5'd0;
            end
          end else begin
            second_q  <= 1'b0;
            address_q <= element_down ? address_q - 5'd1 : address_q + 5'd1;
          end
        end
        PHASE_DRAIN: begin
          if (drain_q == 4'd1) begin
            phase_q <= PHASE_IDLE;
          end
          drain_q <= drain_q - 4'd1;
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= 5'd0;
      bist_data    <= 1'b0;
      bist_checker <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_wen     <= (phase_q == PHASE_MARCH) && operation_write;
      bist_ren     <= (phase_q == PHASE_MARCH) && operation_read;
      bist_addr    <= address_q;
      bist_data    <= operation_data;
      bist_checker <= background_q;
      bist_clear   <= (phase_q == PHASE_CLEAR);
    end
  end

  // STATUS
  logic finish;

  assign finish = (phase_q == PHASE_DRAIN) && (drain_q == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done    <= 1'b0;
      pass    <= 1'b0;
      running <= 1'b0;
      failmap <= 24'd0;
    end else if (phase_q == PHASE_IDLE && start && mbist_mode) begin
      done    <= 1'b0;
      pass    <= 1'b0;
      running <= 1'b1;
      failmap <= 24'd0;
    end else if (finish) begin
      done    <= 1'b1;
      pass    <= ~|bist_fail;
      running <= 1'b0;
      failmap <= bist_fail;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_wen && bist_ren));
  assert property (@(posedge clk) disable iff (!rst_n) !(done && running));

endmodule
