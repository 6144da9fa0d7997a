// Logic that release 1.1 adds to release 1.0's top, on the signals of 1.0's netlist.
module rxfab_1_1_logic (
  // CORE CLOCK
  input  logic       core_clk,          // leaf net of status_request_q
  input  logic       core_reset_n,
  input  logic       status_taken,      // enable of the held status word's gate
  input  logic [7:0] lane_lock_loss,
  input  logic       status_held_clk,   // leaf net of status_held_q[312]

  // PCLK
  input  logic       pclk,              // leaf net of irq_status_q[2]
  input  logic       irq_enable_clk,    // leaf net of irq_enable_q[2]
  input  logic       status_words_clk,  // leaf net of status_words[312]
  input  logic       apb_reset_n,
  input  logic       status_loaded_n,
  input  logic       status_first_n,
  input  logic       commit_n,
  input  logic [9:0] address_q_n,
  input  logic       strobe_n,          // strobe_q[0]
  input  logic       wdata_n,           // wdata_q[3]
  input  logic       enable_next,       // next lane_target[0]: wdata_q[3] out of reset
  input  logic       setup,
  input  logic       pwrite,
  input  logic [9:0] address,           // paddr[11:2]

  // NEXT STATE OF 1.0 REGISTERS
  input  logic       prdata_0_old,
  input  logic       prdata_1_old,
  input  logic       prdata_3_old,
  input  logic       irq_old,
  output logic       prdata_0_next,
  output logic       prdata_1_next,
  output logic       prdata_3_next,
  output logic       irq_next
);

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;

  // LANE LOCK LOSS
  // The lanes lie in a row, so their lock losses are ORed along it, from each end towards
  // the middle, one gate at each lane. Each gate then drives a lane's width of wire.
  logic [2:0] west;
  logic [2:0] east;
  logic       lock_loss;

  rxfab_1_1_link u_west_0 (.a (lane_lock_loss[0]), .b (lane_lock_loss[1]), .y (west[0]));
  rxfab_1_1_link u_west_1 (.a (west[0]), .b (lane_lock_loss[2]), .y (west[1]));
  rxfab_1_1_link u_west_2 (.a (west[1]), .b (lane_lock_loss[3]), .y (west[2]));
  rxfab_1_1_link u_east_0 (.a (lane_lock_loss[7]), .b (lane_lock_loss[6]), .y (east[0]));
  rxfab_1_1_link u_east_1 (.a (east[0]), .b (lane_lock_loss[5]), .y (east[1]));
  rxfab_1_1_link u_east_2 (.a (east[1]), .b (lane_lock_loss[4]), .y (east[2]));
  rxfab_1_1_link u_middle (.a (west[2]), .b (east[2]), .y (lock_loss));

  // EVENT FLAG AND ITS TRANSFER
  logic status_event_q;
  logic status_held_q;
  logic status_words_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_event_q <= 1'b0;
    end else begin
      status_event_q <= (status_event_q && !status_taken) || lock_loss;
    end
  end

  always_ff @(posedge status_held_clk) begin
    status_held_q <= status_event_q;
  end

  always_ff @(posedge status_words_clk) begin
    status_words_q <= status_held_q;
  end

  // IRQ_STATUS[3] AND IRQ_ENABLE[3]
  logic write_irq_status;
  logic write_irq_enable;
  logic irq_clear;
  logic irq_event;
  logic irq_status_view;
  logic irq_status_q;
  logic irq_enable_q;

  assign write_irq_status = !commit_n && (~address_q_n == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = !commit_n && (~address_q_n == ADDRESS_IRQ_ENABLE);
  assign irq_clear        = write_irq_status && !strobe_n && !wdata_n;
  assign irq_event        = !status_loaded_n && status_first_n && status_words_q;
  assign irq_status_view  = apb_reset_n && ((irq_status_q && !irq_clear) || irq_event);

  always_ff @(posedge pclk) begin
    irq_status_q <= irq_status_view;
  end

  always_ff @(posedge irq_enable_clk) begin
    irq_enable_q <= enable_next;
  end

  // READ DATA AND INTERRUPT
  // In 1.0 bit 3 of IRQ_STATUS and IRQ_ENABLE reads 0, so the new bits are ORed in.
  logic read;
  logic read_id;
  logic enable_view;

  assign read        = setup && !pwrite;
  assign read_id     = read && (address == ADDRESS_ID);
  assign enable_view = (apb_reset_n && write_irq_enable && !strobe_n) ? enable_next : irq_enable_q;

  assign prdata_0_next = prdata_0_old && !read_id;
  assign prdata_1_next = prdata_1_old || read_id;
  assign prdata_3_next = prdata_3_old || (read && (address == ADDRESS_IRQ_STATUS) && irq_status_view)
                                      || (read && (address == ADDRESS_IRQ_ENABLE) && enable_view);
  assign irq_next      = irq_old || (apb_reset_n && irq_status_q && irq_enable_q);

endmodule

// One OR gate of the lock-loss row, kept whole by synthesis.
module rxfab_1_1_link (
  input  logic a,
  input  logic b,
  output logic y
);

  assign y = a || b;

endmodule
