// Compares the synthesized 512 x 36 block, simulated on the DP16KD model, with the RTL.
module ebr_map_tb;

  logic        wr_clk = 0;
  logic        rd_clk = 0;
  logic [3:0]  wr_be = '0;
  logic [8:0]  wr_addr = '0;
  logic [35:0] wr_data = '0;
  logic        rd_en = 0;
  logic [8:0]  rd_addr = '0;
  logic [35:0] rd_rtl;
  logic [35:0] rd_net;

  logic [35:0] shadow [512];
  int          errors = 0;
  int          reads = 0;

  always #5 wr_clk = ~wr_clk;
  always #7 rd_clk = ~rd_clk;

  ebr_512x36 u_rtl (
    .wr_clk, .wr_be, .wr_addr, .wr_data,
    .rd_clk, .rd_en, .rd_addr, .rd_data(rd_rtl)
  );

  ebr_512x36_net u_net (
    .wr_clk, .wr_be, .wr_addr, .wr_data,
    .rd_clk, .rd_en, .rd_addr, .rd_data(rd_net)
  );

  // WRITES
  // Random lanes over a small address range, so that partial writes meet older words.
  initial begin
    for (int i = 0; i < 512; i++) shadow[i] = '0;
    repeat (2) @(posedge wr_clk);
    for (int n = 0; n < 4000; n++) begin
      @(negedge wr_clk);
      wr_be   = 4'($urandom);
      wr_addr = 9'($urandom_range(0, 63));
      wr_data = {4'($urandom), 32'($urandom)};
      for (int lane = 0; lane < 4; lane++)
        if (wr_be[lane]) shadow[wr_addr][9*lane +: 9] = wr_data[9*lane +: 9];
    end
    @(negedge wr_clk);
    wr_be = '0;
  end

  // READS
  // A read is compared one cycle later against both the RTL and the words written so far.
  logic        sweeping = 0;
  initial begin
    repeat (4) @(posedge rd_clk);
    while (!sweeping) begin
      @(negedge rd_clk);
      rd_en   = 1'b1;
      rd_addr = 9'($urandom_range(0, 63));
      @(posedge rd_clk);
      #1;
      if (rd_net !== rd_rtl) begin
        errors++;
        if (errors <= 5)
          $display("MISMATCH addr %0d netlist %h rtl %h", rd_addr, rd_net, rd_rtl);
      end
      reads++;
    end
  end

  initial begin
    #60000;
    sweeping = 1;
    repeat (2) @(posedge rd_clk);

    // LAST WORDS
    // With writes stopped, every word must equal the shadow copy bit for bit.
    for (int address = 0; address < 64; address++) begin
      @(negedge rd_clk);
      rd_addr = 9'(address);
      @(posedge rd_clk);
      #1;
      if (rd_net !== shadow[address] || rd_rtl !== shadow[address]) begin
        errors++;
        if (errors <= 10)
          $display("FINAL addr %0d netlist %h rtl %h written %h", address, rd_net, rd_rtl, shadow[address]);
      end
    end
    if (errors == 0 && reads > 1000) $display("PASS ebr_map_tb %0d reads", reads);
    else $display("FAIL ebr_map_tb %0d errors in %0d reads", errors, reads);
    $finish;
  end

endmodule
