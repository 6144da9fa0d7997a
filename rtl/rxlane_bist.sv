// Memory BIST collar of the three lane FIFO macros.
module rxlane_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [4:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_checker,
  input  logic         bist_clear,
  input  logic         entry_loaded,
  input  logic [137:0] entry,
  output logic         read,
  output logic [4:0]   read_addr,
  output logic         write,
  output logic [4:0]   write_addr,
  output logic [45:0]  write_data,
  output logic [2:0]   bist_fail
);

  // The collar is clocked only in BIST mode, and during reset so that its outputs clear.
  logic collar_clk;

  clk_gate u_cg_bist (
    .clk     (clk),
    .en      (mbist_mode || rst),
    .test_en (scan_en),
    .gclk    (collar_clk)
  );

  // COMMAND REGISTER
  logic       command_write;
  logic       command_read;
  logic [4:0] command_addr;
  logic       command_data;
  logic       command_checker;
  logic       command_clear;

  always_ff @(posedge collar_clk) begin
    if (rst) begin
      command_write   <= 1'b0;
      command_read    <= 1'b0;
      command_addr    <= '0;
      command_data    <= 1'b0;
      command_checker <= 1'b0;
      command_clear   <= 1'b0;
    end else begin
      command_write   <= bist_wen;
      command_read    <= bist_ren;
      command_addr    <= bist_addr;
      command_data    <= bist_data;
      command_checker <= bist_checker;
      command_clear   <= bist_clear;
    end
  end

  assign read      = command_read;
  assign read_addr = command_addr;

  // WRITE STAGE
  // Writes wait one cycle more than reads, because the read address still passes the read
  // pointer register. Both reach the macros on the same edge.
  logic write_pattern_data;
  logic write_pattern_checker;

  always_ff @(posedge collar_clk) begin
    if (rst) begin
      write                 <= 1'b0;
      write_addr            <= '0;
      write_pattern_data    <= 1'b0;
      write_pattern_checker <= 1'b0;
    end else begin
      write                 <= command_write;
      write_addr            <= command_addr;
      write_pattern_data    <= command_data;
      write_pattern_checker <= command_checker;
    end
  end

  always_comb begin
    for (int j = 0; j < 46; j++) begin
      write_data[j] = write_pattern_data ^ (write_pattern_checker & (write_addr[0] ^ j[0]));
    end
  end

  // EXPECTED DATA
  // The read data register holds the entry three cycles after the read command register.
  logic [2:0] expect_valid;
  logic [2:0] expect_data;
  logic [2:0] expect_checker;
  logic [2:0] expect_odd;

  always_ff @(posedge collar_clk) begin
    if (rst) begin
      expect_valid   <= '0;
      expect_data    <= '0;
      expect_checker <= '0;
      expect_odd     <= '0;
    end else begin
      expect_valid   <= {expect_valid[1:0], command_read};
      expect_data    <= {expect_data[1:0], command_data};
      expect_checker <= {expect_checker[1:0], command_checker};
      expect_odd     <= {expect_odd[1:0], command_addr[0]};
    end
  end

  // COMPARE
  logic [45:0] expected;
  logic [2:0]  mismatch;

  always_comb begin
    for (int j = 0; j < 46; j++) begin
      expected[j] = expect_data[2] ^ (expect_checker[2] & (expect_odd[2] ^ j[0]));
    end
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = entry[46*m +: 46] != expected;
    end
  end

  always_ff @(posedge collar_clk) begin
    if (rst || command_clear) begin
      bist_fail <= '0;
    end else if (expect_valid[2] && entry_loaded) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
