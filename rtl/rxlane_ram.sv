// Lane FIFO storage: three register file macros at one address.
module rxlane_ram (
  input  logic         write_clk,
  input  logic         scan_en,
  input  logic         mbist_mode,

  // FUNCTIONAL WRITE, recovered clock
  input  logic         write,
  input  logic [4:0]   write_addr,
  input  logic [137:0] write_data,

  // BIST WRITE, core clock
  input  logic         bist_write,
  input  logic [4:0]   bist_write_addr,
  input  logic [45:0]  bist_write_data,

  // READ, core clock
  input  logic         read_clk,
  input  logic         rd_en,
  input  logic [4:0]   read_addr,
  output logic [137:0] read_data
);

  // WRITE LAUNCH
  // The write port is launched on the falling edge, which gives the macro half a cycle of
  // setup and of hold at every corner. The data bank is gated on the inverted clock.
  logic         write_clk_n;
  logic         launch_clk;
  logic         write_select;
  logic [4:0]   write_addr_select;
  logic [137:0] write_data_select;
  logic         macro_write;
  logic [4:0]   macro_write_addr;
  logic [137:0] macro_write_data;

  assign write_clk_n = ~write_clk;

  always_comb begin
    if (mbist_mode) begin
      write_select      = bist_write;
      write_addr_select = bist_write_addr;
      write_data_select = {3{bist_write_data}};
    end else begin
      write_select      = write;
      write_addr_select = write_addr;
      write_data_select = write_data;
    end
  end

  always_ff @(posedge write_clk_n) begin
    macro_write <= write_select;
  end

  clk_gate u_cg_write (
    .clk     (write_clk_n),
    .en      (write_select),
    .test_en (scan_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (write_select) begin
      macro_write_addr <= write_addr_select;
      macro_write_data <= write_data_select;
    end
  end

  // MACROS
  fakeregfile_32x46 u_macro_0 (
    .rdata_out (read_data[45:0]),
    .raddr_in  (read_addr),
    .ren_in    (rd_en),
    .wdata_in  (macro_write_data[45:0]),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

  fakeregfile_32x46 u_macro_1 (
    .rdata_out (read_data[91:46]),
    .raddr_in  (read_addr),
    .ren_in    (rd_en),
    .wdata_in  (macro_write_data[91:46]),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

  fakeregfile_32x46 u_macro_2 (
    .rdata_out (read_data[137:92]),
    .raddr_in  (read_addr),
    .ren_in    (rd_en),
    .wdata_in  (macro_write_data[137:92]),
    .waddr_in  (macro_write_addr),
    .wen_in    (macro_write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
