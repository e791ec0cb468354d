// Simulation checks that no PRB is claimed or written while its group can still be read.
module read_guard
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_clk,
  input  logic                  word_rst_n,

  // SCHEDULER, BUFFER CLOCK
  input  logic                  issue,
  input  logic [7:0]            issue_key,     // {slot, group}
  input  logic                  release_go,
  input  logic [7:0]            release_key,

  // ARRAY, WORD CLOCK
  input  logic                  job_valid,
  input  logic                  job_ready,
  input  release_t              job_key,       // {symbol, group}
  input  logic                  job_mute,
  input  logic                  rel_valid,
  input  logic                  rel_ready,
  input  release_t              rel,

  // CLAIMS AND WRITES, BUFFER CLOCK
  input  logic [3:0]            claim,
  input  logic [3:0][7:0]       claim_key,
  input  logic [3:0]            write,
  input  logic [3:0][2:0]       write_layer,
  input  logic [3:0][12:0]      write_addr
);

  function automatic logic [7:0] write_key(input logic [12:0] addr);
    int word;
    int prb;
    word = int'(addr);
    if (word >= BUF_HDR_BASE) begin
      word = word - BUF_HDR_BASE;
      return 8'({4'(word / NGROUP_MAX), 4'(word % NGROUP_MAX)});
    end
    prb = (word % (NPRB_MAX * WORDS_PER_PRB)) / WORDS_PER_PRB;
    return 8'({4'(word / (NPRB_MAX * WORDS_PER_PRB)), 4'(prb / 4)});
  endfunction

  // ISSUED, UNRELEASED GROUPS
  logic [255:0] issued_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) issued_open <= '0;
    else begin
      if (release_go) issued_open[release_key] <= 1'b0;
      if (issue)      issued_open[issue_key] <= 1'b1;
    end

  // JOBS IN THE ARRAY
  // Jobs and tokens pass in order. The list is kept through a buffer-domain reset,
  // because the array goes on reading, and is emptied only by a word-domain reset,
  // which stops the array.
  release_t   held [4];         // {symbol, group}
  logic [3:0] held_mute;
  logic [2:0] held_count;
  logic       taken;
  logic       answered;

  assign taken    = job_valid && job_ready;
  assign answered = rel_valid && rel_ready;

  always @(posedge word_clk or negedge word_rst_n)
    if (!word_rst_n) begin
      held_count <= '0;
    end else begin
      if (answered) begin
        if (held_count == '0 || rel != held[0])
          $fatal(1, "read_guard: token %0d/%0d answers no job held by the array", rel.sym, rel.group);
        for (int i = 0; i < 3; i++) held[i] <= held[i + 1];
        held_mute <= held_mute >> 1;
      end
      if (taken) begin
        if (held_count == 3'd4 && !answered)
          $fatal(1, "read_guard: more than four jobs in the array");
        held[2'(held_count - 3'(answered))]      <= job_key;
        held_mute[2'(held_count - 3'(answered))] <= job_mute;
      end
      held_count <= held_count + 3'(taken) - 3'(answered);
    end

  function automatic logic in_array(input logic [7:0] key);
    for (int i = 0; i < 4; i++)
      if (3'(i) < held_count && !held_mute[i] && held[i][7:0] == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [4:0] write_bank(input int port);
    return {write_layer[port], 2'(write_addr[port])};
  endfunction

  // CHECKS
  always @(posedge clk)
    for (int p = 0; p < NPORT; p++) begin
      logic [12:0] addr;
      logic [7:0]  key;
      logic [4:0]  bank;
      addr = write_addr[p];
      key  = claim_key[p];
      bank = {write_layer[p], addr[1:0]};
      if (rst_n && write[p] && issued_open[write_key(addr)])
        $fatal(1, "read_guard: port %0d writes address %0d of an issued, unreleased group", p, addr);
      if (write[p] && in_array(write_key(addr)))
        $fatal(1, "read_guard: port %0d writes address %0d of a group the array still reads", p, addr);
      if (claim[p] && in_array(key))
        $fatal(1, "read_guard: port %0d claims a PRB of slot %0d group %0d while the array reads it",
               p, key[7:4], key[3:0]);
      for (int q = p + 1; q < NPORT; q++)
        if (write[p] && write[q] && bank == write_bank(q))
          $fatal(1, "read_guard: ports %0d and %0d write layer %0d bank %0d in one cycle",
                 p, q, bank[4:2], bank[1:0]);
    end

endmodule
