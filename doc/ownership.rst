Buffer ownership
================

The window check, the claims, the readiness scoreboard, the scheduler and the release all act on one row table in ``buf_ctl``. A row holds one group of one buffer slot: 32 claimed bits and 32 complete bits, one of each per layer and PRB of the group (bit layer × 4 + PRB mod 4). The table is one EBR pair of 256 rows of 64 bits, addressed by slot and group. Every change to it passes through one pipeline, so the order of claims, completions, decisions and releases is the order of that pipeline.

The image builds ``buf_ctl`` from rtl/sched. That unit keeps the states, transitions and ordering rules below and the fixes for both counterexamples (the 2,048-cycle hold-off after a buffer-domain reset, and a take-back set on the level of the word-domain reset rather than its edge), but its pipeline is its own: a claim table per group, one lane per port and three walking pointers. The message model checks the protocol that both follow. The cycle model (``sched_pipe.m``) describes the pipeline that is built, and its counterexample is a case of the unit testbench (rtl/sched/tests). An earlier cycle model of the single-row-table pipeline, which we did not take into the image, has been removed.


States
------

A PRB of one layer in one buffer slot is in one of four states. The decided state is not stored in the row. It follows from the scheduler pointer.

.. list-table::
   :header-rows: 1

   * - State
     - Row bits
     - Entered by
     - Left by
   * - Free
     - claimed 0, complete 0
     - release of the group, or an abort op
     - a claim op that is neither late nor a duplicate
   * - Claimed
     - claimed 1, complete 0
     - claim op
     - complete op, or abort op after a section abort
   * - Complete
     - claimed 1, complete 1
     - complete op, two cycles after the header word left the lane
     - release op
   * - Decided
     - group before the scheduler pointer
     - decide op that issues or mutes the group
     - release op, once the row holds no claim in flight

Three pointers, each a symbol count with its group, walk the groups in air-time and PRB order.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Meaning
   * - ``ip``
     - next group to decide
   * - ``jp``
     - first decided group that waits for a release token. Groups from ``rp`` up to ``jp`` release themselves.
   * - ``rp``
     - oldest group not yet released. A slot holds symbol S only while S − ``rp`` ≤ 15.

A weight group (page, group) is Free, Claimed or Complete, in flip-flops. A page is cleared when ``rp`` passes the last group of the last symbol of its slot, and that release waits while a weight section of the page is still loading.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - select
     - round robin over the four lanes, the scheduler and the release engine, one op per cycle
   * - A
     - row address to the EBR
   * - B
     - EBR read, forwarding selects, pointer conditions (late, release allowed, ranges, weights)
   * - C
     - row from the EBR output register or from W, H1 or H2, then the op
   * - W
     - write back. H1 and H2 keep the two rows written before.

Every op writes its row back, so forwarding needs only a row compare. A read at the end of A can meet the write of the op three ahead on the same edge, which the EBR answers with garbage, so C takes the newest of W, H1 and H2 that holds the row.

.. list-table:: Ops
   :header-rows: 1

   * - Op
     - Source
     - In stage C
   * - claim
     - lane, first beat of a PRB
     - late if the group is before ``ip``, else a duplicate if claimed, else set claimed
   * - complete
     - lane, two cycles after the header word is taken
     - set complete
   * - abort
     - lane, for the partial PRB of an aborted section
     - clear claimed, count ``PRB_ABORTED``
   * - decide
     - scheduler, when something changed since its last decide
     - issue if ready, mute if the deadline passed, else nothing
   * - release
     - release engine
     - clear the row if no claim is in flight and, at a slot end, no weight load holds the page
   * - clear
     - sweep of all 256 rows after reset
     - clear the row

Ordering
--------

The pipeline fixes these orders. We state them because the interface note leaves them to the design.

- A claim and a decide of the same group are ordered by stage C. A claim in C after the decide is late. A claim in C before it makes the group not ready, so the group can only be muted, and its release waits for the claim to complete or abort.
- The late check is computed in stage B against ``ip``. A decide that moves ``ip`` in C sets ``ip_moved`` for one cycle, and the claim behind it adds that case, which gives the same result as a compare in C.
- The window check is made once per data section, in the lane, when its header is seen. It uses ``rp`` and the marker symbol. Both only move forward, so a PRB claimed later in the section is still inside the window. A slot that is reused in the meantime has its old groups decided, which makes those claims late.
- A release never clears a row that holds a claim in flight. It retries instead.
- A weight check and a page release act in the same cycle on the same flip-flops.

Word-domain reset
-----------------

The job and release FIFOs empty as soon as the word domain resets. The reset reaches ``buf_ctl`` through its synchronizer a few cycles later. Its level sets a take-back request, which stays set until ``jp`` has walked up to ``ip`` after the reset has ended. Each step of the walk counts ``GROUPS_TAKEN_BACK``, and those groups then release themselves. While the reset is held, a group whose deadline passes is muted and releases itself at once. No job is pushed while the request is set.

A job issued ahead of its symbol and still in a FIFO at the reset is taken back like any other. Its symbol goes out muted by the framer, although its data are in the buffers.

Buffer-domain reset
-------------------

The array keeps the job it holds through a buffer-domain reset and may still read its group afterwards. The buffer domain therefore accepts no section and decides nothing for 2,048 cycles (22 µs) after its reset, which is longer than an array job with a full framer buffer ahead of it (about 20 µs). It then waits for the next marker copy. Tokens that arrive before that are dropped. The scheduler starts at the next marker symbol, so it decides some groups a second time if they had been issued ahead before the reset. The weights of the current slot are lost with the reset, and that slot's symbols stay muted until its weights are sent again.

Section abort
-------------

An abort stops the lane's input. The beats already in the lane's FIFO are written, and every PRB whose six beats arrived completes as usual. The last PRB, when only some of its beats arrived, is returned by an abort op once its writes have left the lane. A weight section cut in mid-stream gives its group back at once, and the lane pads the stream to 128 beats so that the weight store always sees whole sections. Its ``load_done`` is ignored.

Models
------

Two Murphi models check the protocol. They run with ``make model`` (``model/murphi/run.sh``) and use four threads each. Each run takes its configuration from one file by a sed edit, because the full product of either model does not finish within five minutes.

In the message model (``ownership_msg.m``), a message that a state does not expect stops the run.

The cycle model (``sched_pipe.m``) follows the RTL of ``buf_ctl``, ``claim_table`` and ``section_lane``, one rule firing per ``buf_clk`` cycle. It holds every register that carries ownership state:

- per lane, the port's beat register and section check, the PRB being checked (``chk``) with its verdict, the PRB being written (``cur``) with its truncation and abort, the completion request, the word FIFO, the two-entry write queue and the claim table request register
- the claim table's four stages, its word memory with read-during-write, the W, H1 and H2 forwarding registers and the ready bits
- the lane grant chosen a cycle ahead with its round-robin pointer, and the release decided a cycle ahead (``release_go``, ``release_after``, ``release_token_q``)
- the scheduler's ``ip``, ``jp`` and ``rp``, its settle counter, the registered ready, slot, deadline and job-space flags, the hold on a claim of its own group, and the take-back request
- the word-reset synchronizer, the job and token FIFOs, which a word reset empties at once, and their return to service some cycles after the reset ends

The environment chooses in every cycle whether each port offers its next beat and whether each queued write is taken, and makes at most one of these changes: a deadline passes, the marker moves, the array answers the oldest job, a word reset starts or ends, the FIFOs come up, or a port is flushed in mid-section. Each port sends a list of sections fixed at the start, every list being one start state. Only the stalls and bypasses of the microarchitecture note are modelled.

The cycle model checks these properties. Each failure names the rule it breaks.

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - ownership
     - a buffer write comes from the lane whose claim the table holds, for that claim's symbol, and never for an issued group that is not yet released
   * - ownership
     - a completion or abort comes from the lane that holds the claim, and a release never meets a claim that is neither complete nor aborted
   * - ownership
     - a group is released only when the word side holds neither its job nor its token
   * - data
     - the words and the header of a PRB are written in order with that PRB's own data, and the completion follows the header
   * - data
     - an issued group, and a group that the array answers, holds the complete data of its own symbol
   * - data
     - the row that stage C works on equals the row as the earlier operations left it, and is never the block RAM's output from a read that met a write
   * - order
     - jobs reach the array in air-time order, every token popped names ``rp``, and no token is dropped
   * - order
     - ``rp`` ≤ ``jp`` ≤ ``ip`` at all times, and a lane's word FIFO never holds words of more than two PRBs
   * - deadlock (liveness)
     - from every state, a state can be reached in which every group is released and every lane is idle

Rumur's liveness pass is slow on several million states, so the two largest runs check the invariants only. A failing run stops at its first error, after a number of states that depends on the order of the threads. The whole of ``make model`` took 13 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - States
     - Rules fired
     - Time
     - Result
   * - ``msg_data``
     - message model: two ports, two groups of one PRB, two buffer slots, scheduler, release, array, receive, word and buffer resets, weights always loaded
     - 5,307,276
     - 39,642,370
     - 152 s
     - pass
   * - ``msg_weights``
     - message model: one weight source with its reset, two pages, both groups, data always complete
     - 24,186
     - 164,775
     - 1 s
     - pass
   * - ``pipe_lanes``
     - cycle model: two lanes, one symbol, both ports send both PRBs of it (a duplicate of every PRB), flush of either port, no write stalls, no marker moves, invariants only
     - 6,221,625
     - 24,256,436
     - 198 s
     - pass
   * - ``pipe_slots``
     - cycle model: one lane, two symbols in one buffer slot, one section of any symbol and PRBs, flush, write stalls, marker moves
     - 564,559
     - 2,717,858
     - 171 s
     - pass (failed on M3 before its fix, after 289,808 and 355,804 states in two runs)
   * - ``pipe_slots_quiet``
     - as ``pipe_slots`` without marker moves
     - 351,964
     - 1,156,839
     - 76 s
     - pass
   * - ``pipe_resets``
     - cycle model: one lane, one symbol, word resets in any cycle, flush, write stalls, no marker moves
     - 583,699
     - 2,277,812
     - 72 s
     - pass
   * - ``pipe_reset_slots``
     - cycle model: one lane, two symbols in one buffer slot, word resets in any cycle, flush, no write stalls, no marker moves, invariants only
     - 3,561,275
     - 12,780,647
     - 65 s
     - pass

We showed that the cycle model's checks can fail by planting three faults in copies of it. Each run stopped on the first error:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Stopped on
   * - release without the check for claims in flight
     - ``pipe_slots_quiet``
     - release with a claim in flight (54,970 and 60,500 states in two runs)
   * - no forwarding from H1 into stage C
     - ``pipe_lanes``
     - row read on the edge of its own write and taken from the block RAM (117,219 and 76,377 states)
   * - no take-back after a word reset
     - ``pipe_resets`` without write stalls
     - release token that answers no outstanding group (42,283 and 42,335 states)

The models leave these out:

- Symbols are relative to the marker in the message model, and the deadlines are a free choice for any group of the marker symbol or older. In the cycle model a deadline pointer passes the groups in air-time order at any time, and a marker move is a free event. Both cover every order the real deadlines allow, but not the tick arithmetic.
- One layer, one PRB per group, two groups and two words per PRB. The buffer has one slot in the cycle model, so the second symbol reuses the slot of the first. The job FIFO holds two jobs and the token FIFO two tokens.
- The cycle model runs each configuration above on its own, because no combination of two lanes with two symbols or with word resets finished within five minutes. Two lanes are run with one section each, both of both PRBs, and without write stalls. The lane model's write queue waits for any number of cycles, which covers the write grants of ``buf_ctl``.
- The array answers a job in one step. A write to an issued group is an error from the issue to the release, so the time the array spends reading needs no state.
- Weights are always complete in the cycle model, and the weight loader, the page release and the weight-loading hold on a release are left out. The message model covers the weight groups.
- A buffer-domain reset is one event in the message model, and the hold-off is modelled as lasting until the array has answered its last job. The cycle model has no buffer-domain reset. The window check of a section compares with ``rp`` only, not with the marker and ``WINDOW_DEPTH``.
- A word reset is held until the synchronizer into ``buf_clk`` has seen it, and at most one environment change happens per cycle.
- Port loss and rejoin, the time copy and the counters are not modelled.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model
     - Trace
     - Fix
     - Test
   * - message
     - A buffer-domain reset while the array holds an issued job. The time copy loads at the next marker, a new section claims and writes the same PRB, and the array reads it afterwards.
     - Hold-off after a buffer-domain reset, before the time copy counts as valid.
     - ``ce_stale_job``
   * - earlier cycle model
     - A word reset arrives while a decide is in the pipeline. The walk waited for it, and the reset had ended by then, so the walk never ran. The job lost in the FIFO kept ``jp`` behind, and the next token did not match.
     - Take-back request latched on the reset level and cleared only when ``jp`` reaches ``ip`` after the reset.
     - ``ce_decide_race``
   * - cycle model, M3
     - A group of symbol s is muted while a lane holds a claim on it, and the scheduler waits at the same group of symbol s + 16 (s + 1 in the model's one slot) for the slot. The lane's completion sets the ready bit, the release right behind it in the claim table clears it a cycle later, and the marker moves in the cycle after ``release_go``. The marker sets the settle counter to 4 over the 6 that the release set, so the scheduler decides one cycle early, reads the ready bit of s and issues s + 16 with the data of s.
     - A marker move that finds the settle counter above 5 counts it down instead of setting it to 4, so the release's settle time is never cut short.
     - ``model_case_stale_ready`` (rtl/sched/tests/model_cases.svh), in the ``buf_ctl`` unit test

The first two fixes were confirmed by putting the faults back into the models, which then fail again.

The M3 case reproduces the trace at full size. A port stops inside PRB 50 of layer 7 of symbol s, so group 12 of s is muted with the claim held and ``rp`` stays there. A word-domain reset lets the scheduler mute its way to symbol s + 16 without pushing jobs, and a ``DEADLINE_TRIM`` of 544 ticks puts the deadline of group 11 of s + 16 before the marker of s + 17 and that of group 12 after it. The port's last three beats are sent so that ``release_go`` falls in the cycle before that marker move, using the latency measured on an earlier symbol. On the RTL before the fix the release came in cycle 575,958, the marker moved in cycle 575,959, and group 12 of s + 16 was issued and reached the array with the buffer data of s (104 passed, 2 failed). The case needs a port to stall inside a PRB for 16 symbols, which a frame FIFO that releases only whole frames does not do, but nothing in ``buf_ctl`` rules it out.

With the fix in the RTL and in the model, ``pipe_slots`` passes with its liveness property (564,559 states, 2,717,858 rules fired), and the ``buf_ctl`` unit test with the M3 case gives 106 passed, 0 failed for seeds 1 to 8. The ``ce_stale_job`` case does not reproduce the first trace in simulation. With a hold-off of one cycle it still passes, because the array's job there ends before the first marker after the reset.
