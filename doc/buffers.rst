Symbol buffers and weight store
===============================

The two units in ``rtl/buf`` hold everything the precode array reads. ``sym_buffers`` takes section words from the four write paths on ``buf_clk`` and serves all eight layers at one address on ``word_clk``. ``weight_store`` takes weight beats on ``buf_clk``, converts them to the three-multiplier form and serves one antenna row on ``word_clk``. Both are built from the same 512 × 36 pseudo-dual-port block (``ebr_512x36``), which yosys maps to one DP16KD in its 36-bit mode. Word formats and addresses are those of the Microarchitecture note (Symbol buffer words, Weight store rows).

Symbol buffers
--------------

Organisation
~~~~~~~~~~~~

Each layer has four banks, and each bank has three blocks stacked in depth. A word address ``a`` goes to bank ``a mod 4`` and row ``a / 4``, and row ``r`` sits in block ``r / 512`` at offset ``r mod 512``. That gives 1,536 rows per bank, 6,144 words per layer and 96 blocks in all.

- At 56 PRBs sixteen symbols take 5,376 data words and 224 header words, 5,600 of the 6,144. The spare 544 words are never written.
- Addresses 6,144 to 8,191 have no block. A write there is accepted and dropped, and a read returns zero.
- Block contents are not cleared by either reset. The tags in the header lanes keep stale PRBs from being sent.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``wr_valid[4]``
     - in
     - ``buf_clk``
     - one write port per receive port, written whenever high
   * - ``wr_layer[4][2:0]``, ``wr_addr[4][12:0]``
     - in
     - ``buf_clk``
     - layer and word address
   * - ``wr_be[4][3:0]``, ``wr_data[4][35:0]``
     - in
     - ``buf_clk``
     - lane enables (lane j is bits 9j+8 to 9j) and data
   * - ``rd_en``, ``rd_addr[12:0]``
     - in
     - ``word_clk``
     - one address for all eight layers
   * - ``rd_data[8][35:0]``
     - out
     - ``word_clk``
     - layer l on ``rd_data[l]``

Write path
~~~~~~~~~~

A write goes through two registers. At the edge where ``wr_valid`` is high, its row, lane enables and data are registered per port, once for each layer, and the bank it won records which port to take. The eight copies keep each request register beside the four banks of its layer, because a single copy read by all 32 banks across two EBR rows was among the last nets the router could not clear. At the next edge the bank write register picks that port's word through a 4:1 mux (one slice per bit, ``mux4_slice``). The block writes at the edge after that.

- A word offered in cycle t is in its block at the end of cycle t + 2. Nothing stretches this, because the unit cannot hold a write back.
- The three block enables of a bank are decoded from the row at the request register, so the bank register drives the block write enables directly.

Arbitration
~~~~~~~~~~~

The 32 banks (8 layers × 4) each take one write per cycle, and the unit has no write-ready output. The requester must never raise ``wr_valid`` on two ports for one bank (one layer and one value of ``wr_addr[1:0]``) in the same cycle. ``buf_ctl`` meets this by granting its four lanes a cycle ahead in its own write arbiter and driving ``wr_valid`` from the grant register (the Window check and scheduler note, section Buffer writes).

Each bank keeps a round-robin state, which selects the port whose word the bank writes. It serves the ports in order starting one past the port it wrote last. With one write per bank, as ``buf_ctl`` drives it, the state only records that port. The round robin settles a collision that ``buf_ctl`` never makes.

- In such a collision the bank writes the round-robin winner, and the other writes are lost. Nothing flags or counts them.
- A lost write cannot be seen downstream either. ``buf_ctl`` posts a PRB's completion when it grants the header write, so the PRB is still marked complete. A lost data word leaves the word of an earlier symbol in its place, and a lost header lane leaves a stale tag, so the PRB is sent as muted.
- The grant in ``buf_ctl`` is proved. A yosys SAT induction (``tests/unit/write_arbiter_proof.sh``, in CI) shows that no two bits of ``wr_valid`` are high for one layer and bank in a cycle, from any state of the write arbiter and the four lanes' write queues. The entries that the lanes push into their queues are left free, so the proof holds for any section traffic, and a reset may come in any cycle.
- The proof needs no strengthening invariant. The arbiter chooses the grants of cycle t + 1 in cycle t from the entry that each lane will then hold at its head, which is the spare when the head is granted in cycle t and the head otherwise, and a lane's head changes only when it is granted. The property therefore holds one cycle after any state, and the induction closes at length 1.
- The proof covers only collisions. The order in which lanes are served decides how long a lane waits, and a reversed or frozen order still passes it. That is left to the ``buf_ctl`` unit testbench and the top-level cases.
- The read guard (``rtl/sched/read_guard.sv``), a monitor instantiated in ``buf_ctl`` and left out of synthesis, also stops any simulation in which two granted writes name one layer and bank in one cycle. Its own unit test includes such a collision, which must stop the run.
- A port's writes are applied in the order offered. Two writes to one word from different ports in different cycles are applied in that order. Header lanes from different ports therefore merge without a read-modify-write.

Read path
~~~~~~~~~

``rd_en`` and ``rd_addr`` in cycle t read the same row of all 96 blocks at the end of that cycle, and each bank records which of its three blocks was addressed. At the end of cycle t + 1 every block output is loaded into a 36-bit capture register beside the block. During cycle t + 2 each bank picks one of its three captures, with a copy of the pick register in every layer, through a 3:1 mux (``mux4_slice`` again, with a zero fourth input), and ``rd_data[l]`` is the OR of the four picks of layer l. A bank that was not addressed picks the zero input.

- ``rd_data`` leaves through two LUT levels after the captures. The reader should register it before using it, because the captures of a layer are spread along an EBR row.
- Between reads ``rd_data`` holds the last result, because the blocks and the picks hold.
- The unit does not order a read against a write of the same word on the other clock. The scheduler guarantees this, because a group is issued only after its last word is written and is never written again while issued.

The capture registers are there because the block's clock-to-out (4.10 to 4.26 ns in the speed-8 timing data) leaves too little of a ``word_clk`` period for a route of any length. We pick with fabric muxes rather than with the block output register or the block output reset, because the behaviour of those two in the block's 36-bit pseudo-dual-port mode could not be confirmed with the open tools alone. nextpnr times the reset pin against the write clock in this mode, which suggests it is not a read-side control at all.

Block bit mapping
~~~~~~~~~~~~~~~~~

``ebr_512x36`` is written as an inferred memory, so the tools' own inference decides how its 36 bits sit on the block's pins. Yosys maps a 36-bit pseudo-dual-port memory on ECP5 through its ``$__PDPW16KD_`` rule (``lattice/brams_map_16kd.v`` in the installed Yosys), which instantiates one DP16KD with both ports at width 36, puts write data bits 0 to 17 on DIA and 18 to 35 on DIB, takes read data bits 0 to 17 from DOA and 18 to 35 from DOB, and drives the four byte enables on ADA3 to ADA0. The netlist therefore never contains the vendor's PDPW16KD, and nextpnr's lowering of that primitive (which pairs the read bits with the opposite port) does not apply to it.

Our DP16KD simulation model follows the same mapping. A 36-bit word at AD[13:5] is two 18-bit slots, the one written through DIA is read on DOA and the one written through DIB is read on DOB. ``tests/ebr/run.sh`` keeps the two in step in CI. It checks the mapping lines of the installed Yosys rule, synthesizes ``ebr_512x36`` alone with ``synth_ecp5``, and simulates that netlist on the model against the RTL with 4,000 random byte-enabled writes and 4,000 reads, then compares every word written. It fails with the model's two read ports swapped, with a byte lane written from the wrong port, and with a map file in which DOA0 carries bit 18. Which pins carry which bits in the silicon is the tools' view only, and no board has confirmed it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``buf_rst_n`` low
     - ``wr_valid`` is ignored at once. Writes offered in the last two cycles before the reset are dropped. Every bank's round-robin state returns to port 0 first.
   * - ``buf_rst_n`` released
     - A write offered in the first cycle is in its block two cycles later.
   * - ``word_rst_n`` low
     - ``rd_data`` is zero at once and ``rd_en`` is ignored.
   * - ``word_rst_n`` released
     - A read in the first cycle returns its data two cycles later.

Writes carry on through a ``word_clk`` reset and reads through a ``buf_clk`` reset.

Throughput
~~~~~~~~~~

At full line rate on all four ports a layer needs 1.16 words per ``buf_clk``. The worst realistic pattern is late sections that all land on one layer and symbol. Their consecutive addresses rotate through the four banks, so after a few cycles of collisions the four writers fall into different banks.

Because the unit has no ready, its testbench stands in for the requester. It keeps its own reference of the round robin, treats the reference winner of a collision as written and offers the losing writes again in the next cycle. The rate is the number of words written per ``buf_clk`` cycle in which at least one port has a write to offer. The last column counts only the cycles in which all four ports have one.

.. list-table:: Words written per ``buf_clk`` at 56 PRBs, four ports with no stalls
   :header-rows: 1

   * - Pattern
     - Words
     - Rate
     - Rate while all four ports busy
   * - One layer and symbol, 56 PRBs split over four ports
     - 336
     - 3.862
     - 3.929
   * - As above, with one header-lane write after each PRB
     - 392
     - 3.087
     - 3.113
   * - Every port on the same bank of one layer
     - 2,048
     - 1.000
     - 1.000
   * - Four ports on four different layers
     - 4,096
     - 4.000
     - 4.000
   * - Random layer and address
     - 4,096
     - 3.786
     - 3.809

Even the same-bank case, which consecutive section data cannot produce, stays at the bank limit of one word per cycle. In the image the write rate is set by ``buf_ctl`` rather than by the banks. Its four lanes together write at most one PRB every two cycles, because they share the claim table (the Window check and scheduler note, section Sections and PRBs). At 51 PRBs (release 1.0), when the unit still had a write-ready output, the one-layer pattern ran at 3.873 words per cycle.

Weight store
------------

The store has 24 blocks, 12 wide and 2 deep, giving 1,024 rows of 432 bits of which 400 are used. Row ``{page, group, antenna}`` sits at offset ``row mod 512`` of depth ``row / 512``, so page bit 1 picks the depth. A page of 256 rows holds the 14 groups of a slot in 224 rows (208 at 51 PRBs).

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``wt_valid``, ``wt_ready``
     - in, out
     - ``buf_clk``
     - one weight beat, taken when both are high
   * - ``wt_page[1:0]``, ``wt_group[3:0]``, ``wt_antenna[3:0]``, ``wt_layer[2:0]``
     - in
     - ``buf_clk``
     - where the weight goes
   * - ``wt_re[15:0]``, ``wt_im[15:0]``, ``wt_last``
     - in
     - ``buf_clk``
     - weight c + jd and the section's last beat
   * - ``load_done``
     - out
     - ``buf_clk``
     - one-cycle pulse when the section's last row is in the store
   * - ``wrd_en``, ``wrd_row[9:0]``
     - in
     - ``word_clk``
     - row to read
   * - ``wrd_data[399:0]``
     - out
     - ``word_clk``
     - layer l on bits 50l+49 to 50l

Loading
~~~~~~~

Each accepted beat is converted at once to ``{c, d - c, c + d}`` (16, 17 and 17 bits, with the sums sign-extended) and stored in layer l's slot of a 400-bit row register. The layer-7 beat completes the row, which is written at the end of the next cycle.

- ``wt_ready`` is high whenever the domain is out of reset. The next antenna can start in the same cycle as the row write, which still samples the complete row.
- ``load_done`` is high for one cycle, two cycles after the last beat is accepted, the cycle after its row was written.
- The loader relies on the beat order of a weight section: antennas 0 to 15, and for each antenna layers 0 to 7, with no other section's beats in between. ``load_done`` carries no page or group, so the requester must also know which section it belongs to.

Reading
~~~~~~~

``wrd_en`` and ``wrd_row`` in cycle t give ``wrd_data`` during cycle t + 2. As in the symbol buffers, every block output is captured beside the block and the depth is picked after the capture, through one LUT level, with a copy of the pick register for every column. The two depths usually sit in different EBR rows, which is why a mux ahead of one shared register could not reach the target. ``wrd_data`` is zero after a reset until the first read.

Resets
~~~~~~

- ``buf_rst_n`` low drops ``wt_ready`` at once and cancels a row write and ``load_done`` that are pending, so a section cut short by the reset never reports done. Rows already written stay in the store.
- ``word_rst_n`` low forces ``wrd_data`` to zero at once and ignores ``wrd_en``.

Resources and timing
--------------------

.. list-table:: After ``synth_ecp5`` of each unit alone
   :header-rows: 1

   * - Unit
     - LUT4
     - PFUMX
     - FF
     - DP16KD
     - Estimate (LUT4, EBR)
   * - ``sym_buffers``
     - 7,163
     - 3,235
     - 7,272
     - 96
     - 6,400, 96
   * - ``weight_store``
     - 453
     - 1
     - 1,239
     - 24
     - 2,500, 24

``sym_buffers`` is 12% over the estimate of 800 LUT4 per layer. Most of it is the two crossbars, which cost two LUT4 and a PFUMX per bit: 3,648 LUT4 on the write side (57 bits into 32 banks) and 2,304 on the read side (36 bits out of 32 banks). Most of the remaining 1,211 LUT4 are the arbiter, which the estimate counts with the window check. The ``weight_store`` count is 417 LUT4 and the 18 two-LUT carry cells of the 17-bit sums.

Out of context, each unit sits in a ring of registers on all its ports (tests/buf/ooc_wrappers.sv), and the targets are a third above the real clocks.

.. list-table:: nextpnr-ecp5, out of context, speed 8
   :header-rows: 1

   * - Unit
     - ``buf_clk`` (aim 122.88 MHz)
     - ``word_clk`` (aim 163.84 MHz)
   * - ``sym_buffers``
     - 157.01 MHz
     - 142.69 MHz
   * - ``weight_store``
     - 278.09 MHz
     - 180.64 MHz

The ``sym_buffers`` read side misses its aim but clears the real 122.88 MHz. Its worst path is the block's 4.10 ns clock-to-out plus a 2.91 ns route to the capture register, and router1 needs about 31 minutes for it. The worst ``buf_clk`` path runs from a port's address bits through the bank grant into the round-robin state (6.37 ns). The run record *Out-of-context timing of the symbol buffers and weight store* explains the structures we tried on the way. These runs were made while the unit still had a write-ready output, and they have not been repeated since.

Verification
------------

``make -C tests/buf`` lints both units, runs both testbenches under Verilator, checks the hand-built slice mux and synthesizes both units. ``make -C tests/buf icarus`` runs the same testbenches under Icarus with four-state values, and ``make -C tests/buf ooc`` runs the out-of-context place and route.

The symbol buffer testbench keeps a model of all eight layers and a reference copy of the round-robin arbiter.

- In lockstep mode the two clocks share every edge, and every read is checked against the model as it stood at the read edge. This checks the write latency of every word, not only its final value.
- A probe word written behind zero to three competing ports shows the latency directly.
- The testbench offers colliding writes on purpose and stands in for the missing ready with its reference round robin, as described under Throughput. A bank that writes a different winner shows up in the reads, and no port may wait more than three cycles.
- Both resets are applied in mid-traffic, with the block write enables and ``rd_data`` checked during reset and an access checked in the first cycle after each.
- With free-running clocks, one half of the buffer is written while the other half is read, and then the whole buffer is read back.

The weight store testbench converts every weight itself, including -32768 and 32767, checks ``load_done`` in every cycle and reads rows in lockstep and with free-running clocks. It applies a ``buf_clk`` reset between the last beat and its row write, a reset in mid-section, and a ``word_clk`` reset in mid-traffic.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Lint, both units, ``-Wall``
     - ``make -C tests/buf lint``
     - clean
   * - Symbol buffers, Verilator
     - ``make -C tests/buf sim``
     - pass, 29,407 reads checked, latency 2 with 0 to 3 competing ports, longest wait 3 cycles
   * - Weight store, Verilator
     - ``make -C tests/buf sim``
     - pass, 43 sections loaded, 10,191 reads checked
   * - Both testbenches, Icarus
     - ``make -C tests/buf icarus``
     - pass
   * - Slice mux against its behavioural form
     - ``make -C tests/buf mux``
     - proved equal (yosys ``sat``)
   * - Block count after ``synth_ecp5``
     - ``make -C tests/buf synth``
     - 96 and 24, asserted
   * - Out-of-context place and route
     - ``make -C tests/buf ooc``
     - fails on the ``sym_buffers`` ``word_clk`` aim, as above

Each check was seen to fail on a planted fault: a reversed round-robin order, block writes that ignore the lane enables, a read pick from the wrong bank, a swapped d - c, ``load_done`` one cycle early, a reset that leaves a row write pending, a wrong LUT4 INIT in the slice mux, and synthesis without block RAM.

After the write-ready output was removed, the lint and synthesis of both units were repeated at 56 PRBs, and the ``sym_buffers`` testbench was run under Verilator and Icarus. The reversed round-robin order was planted again and still fails the testbench. The slice mux check and the other planted faults were not repeated then. The rate table comes from the Verilator run, and Icarus gives the same rates and the same 29,407 reads checked. To get there the testbench draws each random value in a statement of its own and steps its sequence on falling edges, because the two simulators order call arguments, and the processes woken by one edge, differently (run record *Buffer testbench rates under Icarus and Verilator*). The weight store testbench was later changed in the same way and now gives the same figures under Icarus as under Verilator. A swapped d - c and a ``load_done`` one cycle early, planted again in a copy of ``weight_store``, still fail it in both.

What is not covered:

- Hardware behaviour of the block in its 36-bit mode. The units use only what yosys itself infers for that mode.
- Reads of a word in the same cycles as its write on the other clock. The testbenches avoid them, as the scheduler does.
- Section beats out of order, or interleaved between sections, at the weight store.
