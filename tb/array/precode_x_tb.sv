module precode_x_tb;
  import dl_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic                 job_valid;
  logic                 job_ready;
  job_t                 job;
  logic                 rel_valid;
  logic                 rel_ready;
  release_t             rel;
  logic                 rd_en;
  logic [BUF_AW-1:0]    rd_addr;
  logic [35:0]          rd_data [NLAYER];
  logic                 wrd_en;
  logic [WROW_AW-1:0]   wrd_row;
  logic [WROW_BITS-1:0] wrd_data;
  logic [NLINK-1:0]     fb_valid;
  logic [35:0]          fb_data [NLINK];
  logic                 jobs_done;
  carrier_t             carrier;

  assign carrier = carrier_tables(6'(NPRB));

  precode dut (
    .clk, .rst_n,
    .job_valid, .job_ready, .job,
    .rel_valid, .rel_ready, .rel,
    .rd_en, .rd_addr, .rd_data,
    .wrd_en, .wrd_row, .wrd_data,
    .precode_shift (5'd15),
    .carrier       (carrier),
    .mult_high     (1'b1),
    .mult_low      (1'b0),
    .fb_valid, .fb_data,
    .fb_room       ('1),
    .jobs_done
  );

  // MEMORIES
  // Every word has a known value, so any X on an output comes from the design itself.
  logic [BUF_AW-1:0]  rd_addr_q;
  logic [WROW_AW-1:0] wrd_row_q;

  always @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wrd_row_q <= wrd_row;
    for (int l = 0; l < NLAYER; l++)
      rd_data[l] <= (rd_addr_q >= BUF_AW'(BUF_HDR_BASE)) ? {4{9'h007}}
                                                           : {rd_addr_q[8:0], 9'(l), 9'h1F0, rd_addr_q[12:4]};
    for (int i = 0; i < WROW_BITS / 16; i++) wrd_data[16*i +: 16] <= 16'(wrd_row_q * 16'd37 + 16'(i));
  end

  // CHECKS
  int errors = 0;
  int entries [NLINK];
  int tokens = 0;
  int done = 0;

  // Outputs are sampled mid-cycle, once every register has settled. An unknown bit
  // shows as X in the reduction XOR; $isunknown gave false alarms here under Icarus.
  always @(negedge clk)
    if (rst_n) begin
      if (^{job_ready, rel_valid, rd_en, wrd_en, fb_valid, jobs_done} === 1'bx) begin
        errors++;
        $display("ERROR %0t: unknown control output %b", $time, {job_ready, rel_valid, rd_en, wrd_en, fb_valid, jobs_done});
      end
      if ((rel_valid && ^rel === 1'bx) || (rd_en && ^rd_addr === 1'bx) ||
          (wrd_en && ^wrd_row === 1'bx)) begin
        errors++;
        $display("ERROR %0t: unknown address or token", $time);
      end
      for (int n = 0; n < NLINK; n++)
        if (fb_valid[n]) begin
          entries[n]++;
          if (^fb_data[n] === 1'bx) begin
            errors++;
            $display("ERROR %0t: unknown framer entry on link %0d", $time, n);
          end
        end
      if (rel_valid && rel_ready) tokens++;
      if (jobs_done) done++;
    end

  // STIMULUS
  initial begin
    for (int n = 0; n < NLINK; n++) entries[n] = 0;
    job_valid = 1'b0;
    job       = '0;
    rel_ready = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    job       = {1'b0, 8'h00, 4'd12, 2'd1};   // mute, symbol, group, page
    job_valid = 1'b1;
    @(posedge clk);
    while (!job_ready) @(posedge clk);
    @(negedge clk);
    job       = {1'b1, 8'h01, 4'd0, 2'd1};
    @(posedge clk);
    while (!job_ready) @(posedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    repeat (400) @(negedge clk);

    for (int n = 0; n < NLINK; n++)
      if (entries[n] != 1 + 4 * 4 * 7 + 1) begin
        errors++;
        $display("ERROR: link %0d received %0d entries", n, entries[n]);
      end
    if (tokens != 2 || done != 1) begin
      errors++;
      $display("ERROR: %0d tokens and %0d jobs_done pulses", tokens, done);
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: no unknown output after reset, %0d entries per link", entries[0]);
    $finish;
  end

endmodule
