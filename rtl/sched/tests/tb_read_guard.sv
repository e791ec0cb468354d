// Directed testbench of read_guard alone.
`timescale 1ns/1ps

module tb_read_guard;
  import dl_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic word_clk = 1'b0;
  logic rst_n = 1'b0;
  logic word_rst_n = 1'b0;

  always #5.426 clk = ~clk;
  always #4.069 word_clk = ~word_clk;

  // GUARD INPUTS
  logic             issue = 1'b0;
  logic [7:0]       issue_key = '0;
  logic             release_go = 1'b0;
  logic [7:0]       release_key = '0;
  logic             job_valid = 1'b0;
  logic             job_ready = 1'b0;
  release_t         job_key = '0;
  logic             job_mute = 1'b0;
  logic             rel_valid = 1'b0;
  logic             rel_ready = 1'b0;
  release_t         rel = '0;
  logic [3:0]       claim = '0;
  logic [3:0][7:0]  claim_key = '0;
  logic [3:0]       write = '0;
  logic [3:0][2:0]  write_layer = '0;
  logic [3:0][12:0] write_addr = '0;

  read_guard u_guard (.*);

  int jobs = 0;
  int tokens = 0;

  // ADDRESSES
  function automatic logic [12:0] data_address(input int slot, input int prb, input int word);
    return 13'((slot * NPRB_MAX + prb) * WORDS_PER_PRB + word);
  endfunction

  function automatic logic [12:0] header_address(input int slot, input int group);
    return 13'(BUF_HDR_BASE + slot * NGROUP_MAX + group);
  endfunction

  // BUFFER CLOCK STEPS
  task automatic issue_group(input logic [7:0] key);
    @(negedge clk);
    issue = 1'b1;
    issue_key = key;
    @(negedge clk);
    issue = 1'b0;
  endtask

  task automatic release_group(input logic [7:0] key);
    @(negedge clk);
    release_go = 1'b1;
    release_key = key;
    @(negedge clk);
    release_go = 1'b0;
  endtask

  task automatic write_word(input int port, input logic [12:0] address);
    @(negedge clk);
    write[port] = 1'b1;
    write_addr[port] = address;
    @(negedge clk);
    write = '0;
  endtask

  task automatic write_pair(input int first, input int second, input int layer,
                            input logic [12:0] first_address, input logic [12:0] second_address);
    @(negedge clk);
    write[first] = 1'b1;
    write[second] = 1'b1;
    write_layer[first] = 3'(layer);
    write_layer[second] = 3'(layer);
    write_addr[first] = first_address;
    write_addr[second] = second_address;
    @(negedge clk);
    write = '0;
  endtask

  task automatic claim_prb(input int port, input logic [7:0] key);
    @(negedge clk);
    claim[port] = 1'b1;
    claim_key[port] = key;
    @(negedge clk);
    claim = '0;
  endtask

  task automatic buffer_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // WORD CLOCK STEPS
  task automatic word_step(input logic take, input release_t key, input logic mute,
                           input logic answer, input release_t token);
    @(negedge word_clk);
    job_valid = take;
    job_ready = take;
    job_key = key;
    job_mute = mute;
    rel_valid = answer;
    rel_ready = answer;
    rel = token;
    @(negedge word_clk);
    job_valid = 1'b0;
    job_ready = 1'b0;
    rel_valid = 1'b0;
    rel_ready = 1'b0;
    jobs += int'(take);
    tokens += int'(answer);
  endtask

  task automatic take_job(input release_t key, input logic mute = 1'b0);
    word_step(1'b1, key, mute, 1'b0, '0);
  endtask

  task automatic answer_job(input release_t token);
    word_step(1'b0, '0, 1'b0, 1'b1, token);
  endtask

  task automatic word_reset();
    @(negedge word_clk);
    word_rst_n = 1'b0;
    repeat (3) @(negedge word_clk);
    word_rst_n = 1'b1;
  endtask

  // LEGAL SEQUENCE
  // Symbol 0x12 sits in buffer slot 2. Every step is one that buf_ctl and the array may take.
  localparam release_t JOB_A = '{sym: 8'h12, group: 4'd3};
  localparam release_t JOB_B = '{sym: 8'h12, group: 4'd4};
  localparam release_t JOB_C = '{sym: 8'h12, group: 4'd5};
  localparam release_t JOB_D = '{sym: 8'h12, group: 4'd6};
  localparam release_t JOB_E = '{sym: 8'h12, group: 4'd7};

  task automatic legal_sequence();
    // Issue, take and answer in order
    issue_group(8'h23);
    take_job(JOB_A);
    take_job(JOB_B, 1'b1);
    write_word(0, data_address(2, 20, 0));
    claim_prb(1, 8'h25);
    write_word(2, data_address(2, 16, 5));
    answer_job(JOB_A);
    answer_job(JOB_B);
    release_group(8'h23);

    // The released group is written again
    claim_prb(3, 8'h23);
    write_word(3, data_address(2, 12, 0));
    write_word(3, header_address(2, 3));

    // A fifth job taken as the first is answered
    take_job(JOB_A);
    take_job(JOB_B);
    take_job(JOB_C);
    take_job(JOB_D);
    word_step(1'b1, JOB_E, 1'b0, 1'b1, JOB_A);
    answer_job(JOB_B);
    answer_job(JOB_C);
    answer_job(JOB_D);
    answer_job(JOB_E);

    // A word-domain reset empties the list
    take_job(JOB_C);
    word_reset();
    write_word(1, data_address(2, 20, 3));
    take_job(JOB_D);
    answer_job(JOB_D);
    repeat (4) @(negedge clk);
  endtask

  // BAD INPUTS
  string name = "legal";

  initial begin
    void'($value$plusargs("case=%s", name));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    word_rst_n = 1'b1;
    legal_sequence();

    case (name)
      "legal": ;
      "stray_token":
        answer_job('{sym: 8'h15, group: 4'd6});
      "token_out_of_order": begin
        take_job(JOB_A);
        take_job(JOB_B);
        answer_job(JOB_B);
      end
      "token_after_word_reset": begin
        take_job(JOB_A);
        word_reset();
        answer_job(JOB_A);
      end
      "fifth_job": begin
        take_job(JOB_A);
        take_job(JOB_B);
        take_job(JOB_C);
        take_job(JOB_D);
        take_job(JOB_E);
      end
      "write_issued": begin
        issue_group(8'h23);
        write_word(1, data_address(2, 12, 0));
      end
      "write_in_array": begin
        issue_group(8'h23);
        take_job(JOB_A);
        buffer_reset();
        write_word(2, header_address(2, 3));
      end
      "claim_in_array": begin
        issue_group(8'h23);
        take_job(JOB_A);
        buffer_reset();
        claim_prb(3, 8'h23);
      end
      "bank_conflict": begin
        write_pair(0, 2, 5, data_address(2, 20, 1), data_address(2, 30, 5));
      end
      default:
        $fatal(1, "tb_read_guard: unknown case %s", name);
    endcase

    repeat (8) @(negedge word_clk);
    $display("end of case %s, %0d jobs and %0d tokens, no check fired", name, jobs, tokens);
    $finish;
  end

endmodule
