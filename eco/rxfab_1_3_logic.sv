// Logic that release 1.3 adds to release 1.2's top, on the signals of 1.2's netlist.
module rxfab_1_3_logic (
  // CORE CLOCK
  input  logic       core_clk,             // leaf net of status_event_q
  input  logic       core_reset_n,
  input  logic       status_start_n,       // !status_start at status_event_q's next state
  input  logic [7:0] lane_lock_loss,
  input  logic       status_held_clk,      // leaf net of status_held_q[313]
  output logic       port0_lock_loss,      // takes over the eight-lane OR at status_event_q

  // PCLK
  input  logic       pclk,                 // leaf net of irq_status_q[3]
  input  logic       irq_enable_clk,       // clock net of irq_enable_q[3]
  input  logic       status_words_clk,     // leaf net of status_words[313]
  input  logic       apb_reset_n,
  input  logic       status_loaded_n,
  input  logic       status_first_n,
  input  logic       commit_n,
  input  logic [9:0] address_q_n,
  input  logic       strobe_n,             // strobe_q[0]
  input  logic       wdata_n,              // wdata_q[4]
  input  logic       enable_next,          // next lane_target[5i+1]: wdata_q[4] out of reset
  input  logic       setup,
  input  logic       pwrite,
  input  logic [9:0] address,              // paddr[11:2]

  // NEXT STATE OF 1.2 REGISTERS
  input  logic       prdata_4_old,
  input  logic       irq_old,
  output logic       prdata_4_next,
  output logic       irq_next
);

  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;

  // LANE LOCK LOSS BY PORT
  // One OR gate at each lane, along the row from its outer lane, each driving a lane's width
  // of wire. Kit cells, so that synthesis keeps them apart.
  logic [1:0] port0_link;
  logic [1:0] port1_link;
  logic       port1_lock_loss;

  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port0_link_1 (.A (lane_lock_loss[0]), .B (lane_lock_loss[1]), .Y (port0_link[0]));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port0_link_2 (.A (port0_link[0]), .B (lane_lock_loss[2]), .Y (port0_link[1]));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port0_link_3 (.A (port0_link[1]), .B (lane_lock_loss[3]), .Y (port0_lock_loss));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port1_link_6 (.A (lane_lock_loss[7]), .B (lane_lock_loss[6]), .Y (port1_link[0]));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port1_link_5 (.A (port1_link[0]), .B (lane_lock_loss[5]), .Y (port1_link[1]));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_port1_link_4 (.A (port1_link[1]), .B (lane_lock_loss[4]), .Y (port1_lock_loss));

  // PORT 1 EVENT FLAG AND ITS TRANSFER
  logic status_event_q;
  logic status_held_q;
  logic status_words_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_event_q <= 1'b0;
    end else begin
      status_event_q <= (status_event_q && status_start_n) || port1_lock_loss;
    end
  end

  always_ff @(posedge status_held_clk) begin
    status_held_q <= status_event_q;
  end

  always_ff @(posedge status_words_clk) begin
    status_words_q <= status_held_q;
  end

  // IRQ_STATUS[4] AND IRQ_ENABLE[4]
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
  // In 1.2 bit 4 of IRQ_STATUS and IRQ_ENABLE reads 0, so the new bits are ORed in. A read
  // that meets a pending write of IRQ_ENABLE takes the written bit, which is wdata_q[4]
  // whenever the bank is out of reset. In reset, IRQ_ENABLE reads its register and IRQ_STATUS
  // reads 0.
  logic read;
  logic read_set;                          // bit 4 read out of reset
  logic read_reset;                        // bit 4 read in reset
  logic apb_reset;
  logic read_set_gated;
  logic read_reset_gated;
  logic read_new;
  logic irq_new;
  logic irq_new_gated;

  assign read       = setup && !pwrite;
  assign read_set   = read && (((address == ADDRESS_IRQ_STATUS) && ((irq_status_q && !irq_clear) || irq_event))
                            || ((address == ADDRESS_IRQ_ENABLE)
                                && ((write_irq_enable && !strobe_n) ? !wdata_n : irq_enable_q)));
  assign read_reset = read && (address == ADDRESS_IRQ_ENABLE) && irq_enable_q;
  assign irq_new    = irq_status_q && irq_enable_q;

  // The resets reach these paths late, within the 800 ps that scan shift gives them, and
  // the old read data and interrupt come late to their hold chains, so both pass the last
  // gates alone: kit cells, kept by synthesis.
  (* dont_touch = "true" *) INVx1_ASAP7_75t_R u_read_reset_n (.A (apb_reset_n), .Y (apb_reset));
  (* dont_touch = "true" *) AND2x2_ASAP7_75t_R u_read_set (.A (apb_reset_n), .B (read_set), .Y (read_set_gated));
  (* dont_touch = "true" *) AND2x2_ASAP7_75t_R u_read_reset (.A (apb_reset), .B (read_reset), .Y (read_reset_gated));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_read_new (.A (read_set_gated), .B (read_reset_gated), .Y (read_new));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_read_old (.A (prdata_4_old), .B (read_new), .Y (prdata_4_next));
  (* dont_touch = "true" *) AND2x2_ASAP7_75t_R u_irq_set (.A (apb_reset_n), .B (irq_new), .Y (irq_new_gated));
  (* dont_touch = "true" *) OR2x2_ASAP7_75t_R u_irq_old (.A (irq_old), .B (irq_new_gated), .Y (irq_next));

endmodule
