Buffer ownership
================

The window check, the claims, the readiness scoreboard, the scheduler and the release all act on one row table in ``buf_ctl``. A row holds one group of one buffer slot: 32 claimed bits and 32 complete bits, one of each per layer and PRB of the group (bit layer × 4 + PRB mod 4). The table is one EBR pair of 256 rows of 64 bits, addressed by slot and group. Every change to it passes through one pipeline, so the order of claims, completions, decisions and releases is the order of that pipeline.

The image builds ``buf_ctl`` from rtl/sched. That unit keeps the states, transitions and ordering rules below and the fixes for the counterexamples of the message model and of an earlier cycle model (the 2,048-cycle hold-off after a buffer-domain reset, and a take-back set on the level of the word-domain reset rather than its edge), but its pipeline is its own: a claim table per group, one lane per port and three walking pointers. The message model checks the protocol that both follow. The cycle model (``sched_pipe.m``) describes the pipeline that is built, and each of its counterexamples is a case of the unit testbench (rtl/sched/tests). An earlier cycle model of the single-row-table pipeline, which we did not take into the image, has been removed.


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

A weight group (page, group) is Free, Claimed or Complete, in flip-flops. It is freed when ``rp`` passes that group of the last symbol of its slot. That release waits while the group is Claimed, and also while the loader works on the group, from its lookup until it has written the group's new state, because a claim reaches the release's own lookup only two cycles after the verdict (M4).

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
- The late check is made in stage C against ``ip``, in the cycle in which the claim sets its bit.
- The window check is made once per data section, in the lane, when its header is seen. It uses ``rp`` and the marker symbol. Between realigns both only move forward, so a PRB claimed later in the section is still inside the window. A slot that is reused in the meantime has its old groups decided, which makes those claims late. The marker itself can move backward or jump at a time move, and the realign below starts only when no section is under way.
- A release never clears a row that holds a claim in flight. It retries instead.
- A weight check and a page release act in the same cycle on the same flip-flops.
- A weight verdict uses ``ip`` from the cycle before, so a section can be taken in the cycle in which the last group of its slot is decided. Its weights serve no symbol, and the release that frees the group waits until the load has ended.

Realign after a time move
-------------------------

A marker move other than one symbol forward leaves ``ip``, ``rp`` and ``jp`` on a time that no longer runs (specification, Time moves). The realign first brings every PRB and weight group to a state that no pipeline touches. No section starts, so no new claim is made. Claims under way complete or abort as usual. No group is decided, and ``rp`` walks up to ``ip`` as the release tokens come back, so no group stays Issued. The weight loader finishes its section. At the sweep no lane holds a claim and no group is issued, so every PRB is Free or Complete and every weight group is Free or Complete.

The sweep then clears the table words of every slot outside the new window, which returns those PRBs to Free, and frees the weight groups of slots that the new ``rp`` cannot reach. A kept slot holds exactly the symbol that the new window gives it, because before the move its claims lay within ``rp`` to ``rp`` + 15 and every decided group below ``ip`` had been released. All three pointers then start at the symbol whose marker is next, as after a reset, with no job in flight, so the orders above hold again from the restart.

After an offset move the old ``ip`` can lie at or after the restart symbol, inside the new window or beyond it, with decided and released groups between the restart symbol and it. The three pointers then step together over those groups, one a cycle, without a job or a token, until they reach the old ``ip``. Each group they pass is Free in the table, because its release or the sweep cleared it, so the step-over leaves every group in the state a release would have left it in, and no group is decided twice. A section for a symbol before the new ``rp`` is late, as for any released symbol. Sections keep waiting until the step-over ends, so no window check sees the pointers in between. A second move during the step-over keeps the old ``ip`` as its target.

The Murphi models do not include the realign. It starts from a state with no claim, job or load in flight, which the models reach after every release, and it ends in the state that a buffer-domain reset gives, with some table words kept. The cases of the top-level testbench with time moves cover it in simulation.

Word-domain reset
-----------------

The job and release FIFOs empty as soon as the word domain resets. The reset reaches ``buf_ctl`` through its synchronizer a few cycles later. Its level sets a take-back request, which stays set until ``jp`` has walked up to ``ip`` after the reset has ended. Each step of the walk counts ``GROUPS_TAKEN_BACK``, and those groups then release themselves. While the reset is held, a group whose deadline passes is muted and releases itself at once. No job is pushed while the request is set.

A job issued ahead of its symbol and still in a FIFO at the reset is taken back like any other. Its symbol goes out muted by the framer, although its data are in the buffers.

Buffer-domain reset
-------------------

The array keeps the job it holds through a buffer-domain reset and may still read its group afterwards. The buffer domain therefore accepts no section and decides nothing for 2,048 cycles (22 µs) after its reset, which is longer than an array job with a full framer buffer ahead of it (about 20 µs). It then waits for the next marker copy. Tokens that arrive before that are dropped. The scheduler starts at the next marker symbol, so it decides some groups a second time if they had been issued ahead before the reset. The weights of the current slot are lost with the reset, and that slot's symbols stay muted until its weights are sent again.

Carrier hold
------------

A carrier change holds the data path of both domains at once and releases both together. It adds no transition to the ownership protocol, because in ``buf_ctl`` it is a buffer-domain reset that meets a word-domain reset. The hold asserts both resets in the same instant. ``buf_ctl`` is then in reset, and its synchronizer sees the word reset two or three buffer clocks later. The array is held too, so it keeps no job, and no token can return. At the end of the hold ``buf_ctl`` may leave its reset a cycle or two before or after its synchronizer sees the word reset end, and it then takes back nothing, because the reset cleared every job it had issued.

The cycle model already reaches these orders, so we did not add a run for the hold. Its rule "buffer reset" fires in any state, including while a word reset is held, and "word reset starts" and "word reset ends" can fall in any later cycle before or after "scheduler goes live". The runs ``pipe_resets`` and ``pipe_reset_slots`` deliver both kinds of reset, and the message model does as well. The one order that the hold makes impossible, the array keeping a job through the buffer reset while the word domain runs, is a case the models already cover as a superset. The carrier tables themselves are outside the models, which have two groups of one PRB, and the top-level cases at 1 to 56 PRBs test them.

Section abort
-------------

An abort stops the lane's input. The beats already in the lane's FIFO are written, and every PRB whose six beats arrived completes as usual. The last PRB, when only some of its beats arrived, is returned by an abort op once its writes have left the lane. A weight section cut in mid-stream returns its group to Free at once. The rows already written stay in the weight store until the group is loaded again. A cut after the last beat has been streamed is ignored, and the load completes.

Models
------

Two Murphi models check the protocol. They run with ``make model`` (``model/murphi/run.sh``, rumur 2025.02.02 from the Debian package) and use three threads each. Each run sets the model's constants by a sed edit, because the full product of either model does not finish within five minutes. The script fails a run that stops on an error, finds no result within 300 s, names a constant that the model does not have, or is rejected by rumur or the compiler. ``model/murphi/run.sh faults`` runs the planted faults below instead, and fails unless each of them stops on its error.

In the message model (``ownership_msg.m``), a message that a state does not expect stops the run.

The cycle model (``sched_pipe.m``) follows the RTL of ``buf_ctl``, ``claim_table`` and ``section_lane``, one rule firing per ``buf_clk`` cycle. It holds every register that carries ownership state:

- per lane, the port's beat register and section check with the section's kind, the PRB being checked (``chk``) with its verdict, the PRB being written (``cur``) with its truncation and abort, the completion request, the word FIFO, the two-entry write queue, the claim table request register, the weight stream state and the wait of a lost port for its rejoin
- the claim table's four stages, its word memory with read-during-write, the W, H1 and H2 forwarding registers and the ready bits
- the lane grant chosen a cycle ahead with its round-robin pointer, and the release decided a cycle ahead (``release_go``, ``release_after``, ``release_token_q``)
- the weight groups' states and first slots, the loader with its lane pointer, its lookups for the verdict and its entry write a cycle after the verdict, the weight beat register, and the weight store's row write and ``load_done``
- the scheduler's ``ip``, ``jp`` and ``rp``, its settle counter, the registered ready, slot, weight, deadline and job-space flags, the release's lookup of the weight group of ``rp``, the hold on a claim of its own group, the take-back request and the live flag
- the word-reset synchronizer, the job and token FIFOs, which a reset of either domain empties at once, their return to service some cycles after the reset ends, and the job that the array keeps through a buffer-domain reset

The environment chooses in every cycle whether each port offers its next beat and whether each queued write is taken, and makes at most one of these changes: a deadline passes, the marker moves, the array answers the oldest job, a word reset starts or ends, the FIFOs come up, a port is flushed in mid-section, a port goes down, the marker enters a new slot with a lost port up again, the array answers the job it kept, or the scheduler goes live after a buffer-domain reset. A buffer-domain reset can come between any two cycles. It clears every register of ``buf_ctl`` and the FIFOs and loses the section in flight on each port, and the array may keep the oldest job. Each port sends a list of data and weight sections fixed at the start, every list being one start state. Only the stalls and bypasses of the microarchitecture note are modelled.

The hold-off is not counted. The scheduler can go live once the array has answered the job it kept and that token has been dropped, which is the assumption behind ``HOLDOFF_CYCLES``. It restarts at group 0 of a symbol that is not behind the last restart and whose last group has not passed its deadline.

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
   * - ownership
     - no PRB of the job that the array kept through a buffer-domain reset is claimed or written, and no weight row is written while an issued, unreleased group or the kept job reads its group
   * - data
     - the words and the header of a PRB are written in order with that PRB's own data, and the completion follows the header
   * - data
     - an issued group, a group that the array answers and the kept job hold the complete data of their own symbol and every weight row of their slot
   * - data
     - weight rows are written in order, and a Complete weight group holds every row of its slot
   * - data
     - the row that stage C works on equals the row as the earlier operations left it, and is never the block RAM's output from a read that met a write
   * - order
     - jobs reach the array in air-time order, every token popped while the scheduler is live names ``rp``, and no such token is dropped
   * - order
     - ``rp`` ≤ ``jp`` ≤ ``ip`` at all times, and a lane's word FIFO never holds words of more than two PRBs
   * - deadlock (liveness)
     - from every state, once resets, flushes and port losses have stopped for good, a state can be reached in which the scheduler is live, every group is released, every lane and the loader are idle and every weight group is Free

A reset can end almost any stuck state, so a liveness property that may use one proves little. Every state is therefore also explored with resets, flushes and port losses switched off for good, and the property must hold there. Before we added that switch, the fault of M4 passed a run with buffer-domain resets, which freed the stuck weight group. Every run checks the property. Rumur proves it after the search in one thread, which takes most of the time, so we kept each cycle-model run below 1.3 million states, about half of which need the proof. A failing run stops at its first error, after a number of states that depends on the order of the threads. The whole of ``make model`` took 36 minutes on a machine shared with other jobs, 21 of them in the verifiers and the rest in generating and compiling them.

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
     - 159 s
     - pass
   * - ``msg_weights``
     - message model: one weight source with its reset, two pages, both groups, data always complete
     - 24,186
     - 164,775
     - 1 s
     - pass
   * - ``pipe_lanes_apart``
     - cycle model: two lanes, one symbol, one section each, lane 0 sends the PRB of group 0 and lane 1 that of group 1, flush of either port, no write stalls, no marker moves
     - 671,342
     - 2,004,222
     - 126 s
     - pass
   * - ``pipe_lanes_same``
     - as ``pipe_lanes_apart``, both lanes sending the PRB of group 1
     - 661,754
     - 1,990,307
     - 119 s
     - pass
   * - ``pipe_slots_first``
     - cycle model: one lane, two symbols in one buffer slot, one section of the first symbol with either PRB or both, flush, write stalls, marker moves
     - 657,506
     - 3,528,448
     - 115 s
     - pass (failed on M3 before its fix)
   * - ``pipe_slots_second``
     - as ``pipe_slots_first`` with a section of the second symbol
     - 471,612
     - 2,284,285
     - 82 s
     - pass
   * - ``pipe_loss``
     - cycle model: one lane, one symbol, one section, port loss and rejoin at any time, flush, write stalls, no marker moves apart from the rejoin
     - 520,444
     - 2,260,315
     - 54 s
     - pass
   * - ``pipe_resets``
     - cycle model: one lane, one symbol, one section, word and buffer-domain resets in any cycle, the oldest job kept by the array or not, flush, write stalls, no marker moves
     - 1,187,266
     - 5,145,285
     - 112 s
     - pass
   * - ``pipe_reset_slots``
     - cycle model: one lane, two symbols in one buffer slot, one section with the PRB of group 1, word and buffer-domain resets, flush, no write stalls, no marker moves
     - 1,296,982
     - 4,930,827
     - 166 s
     - pass
   * - ``pipe_weights``
     - cycle model: one lane, one symbol, two sections, each a weight or a data section of group 1, word resets, and no flush, buffer-domain resets, write stalls or marker moves
     - 1,117,742
     - 3,901,349
     - 129 s
     - pass (failed on M4 before its fix)
   * - ``pipe_weight_resets``
     - as ``pipe_weights`` with buffer-domain resets and flush instead of word resets
     - 356,200
     - 1,266,693
     - 37 s
     - pass
   * - ``pipe_weight_slots_first``
     - cycle model: one lane, two symbols in two weight slots on one page, two sections of group 1, the first a weight section of either slot or a data section of either symbol, the second a data section, no flush, resets, write stalls or marker moves
     - 433,243
     - 1,277,394
     - 103 s
     - pass
   * - ``pipe_weight_slots_second``
     - as ``pipe_weight_slots_first`` with a weight section second
     - 357,375
     - 1,161,518
     - 74 s
     - pass

We showed that the checks of the cycle model and of the script can fail. Each planted fault (``run.sh faults``) stopped its run on the first error:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Stopped on
   * - release after a token without the check for claims in flight
     - ``pipe_slots_first`` without marker moves
     - release with a claim in flight (57,070 states, 1 s)
   * - no forwarding from H1 into stage C
     - ``pipe_lanes_apart``
     - forwarded row is stale (368,156 states, 11 s)
   * - no take-back after a word reset
     - ``pipe_resets`` without buffer-domain resets and write stalls
     - release token that answers no outstanding group (76,139 states, 1 s)
   * - scheduler live before the array has answered the job it kept
     - ``pipe_resets`` without word resets
     - release token that answers no outstanding group, the kept job's token reaching the live scheduler (17,078 states, 1 s)
   * - release without the wait for the loader, the RTL before the fix of M4
     - ``pipe_weights``
     - liveness property violated (1,149,148 states, 140 s)
   * - issue without the weight check
     - ``pipe_weight_resets``
     - issued group without the whole weights of its slot (178,849 states, 3 s)

The script itself failed as it must on three bad inputs: a limit of 20 s (``FAIL msg_data: no result within 20 s``), a setting of a constant that the model does not have, and a model that rumur rejects.

The models leave these out:

- Symbols are relative to the marker in the message model, and the deadlines are a free choice for any group of the marker symbol or older. In the cycle model a deadline pointer passes the groups in air-time order at any time, and a marker move is a free event. Both cover every order the real deadlines allow, but not the tick arithmetic.
- One layer, one PRB per group, two groups, two words per PRB and two beats per weight section. The buffer has one slot in the cycle model, so the second symbol reuses the slot of the first, and the weight store has one page. The job FIFO holds two jobs and the token FIFO two tokens.
- Each run covers only what its row lists. Larger runs that we tried took too long: two lanes that both send both PRBs (6.2 million states and 272 s before the liveness proof), two symbols with word resets, write stalls and marker moves (8.0 million states and 302 s before the proof), and weights with both resets and flush (2.5 million states, 244 s in all). Two lanes send one PRB each, with no write stalls. The reset run with two symbols and the weight runs send only the PRB of group 1, so group 0 is always muted there. The weight runs have no write stalls or marker moves, word resets and buffer-domain resets are run apart with weights, and the two-slot weight runs have no flush and no resets. The lane model's write queue waits for any number of cycles, which covers the write grants of ``buf_ctl``.
- The array answers a job in one step, and keeps at most one job through a buffer-domain reset. A write to an issued group is an error from the issue to the release, so the time the array spends reading needs no state.
- The hold-off is the assumption above rather than a count, and the sweep of the claim table after a buffer-domain reset is done at once. The window check of a section compares with ``rp`` only, not with the marker and ``WINDOW_DEPTH``, and no weight section is too far ahead.
- The weight store is always ready, as it is outside its reset. The model checks that a weight group is never overwritten while it is read and is freed in the end, but not that it stays until the last symbol of its slot. The unit and top-level tests of R2 cover that.
- A word reset is held until the synchronizer into ``buf_clk`` has seen it, and at most one environment change happens per cycle.
- A lost port stops at a frame boundary, so only the wait for the rejoin is modelled. The port monitor, the time copy and the counters are not. ``PRB_ABORTED`` counts abort ops in stage C, so the model's checks on the abort op cover the count.
- The message model keeps the simpler hold-off of a buffer-domain reset, which lasts until the array has answered its last job.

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
   * - cycle model, M4
     - During a word-domain reset the scheduler mutes group 1 of the last symbol of a slot and releases it at once. In the cycle of that mute the loader looks up a weight section for the same group, still finds the slot undecided, and takes it. The claim is written a cycle after the verdict and reaches the release's lookup a cycle later, when the release has gone, so the group stays Complete and the liveness property fails.
     - The release that can free a weight group waits while the loader works on that group, from its lookup until it has written the group's state.
     - ``model_case_weight_release`` (rtl/sched/tests/model_cases.svh), in the ``buf_ctl`` unit test

The first two fixes were confirmed by putting the faults back into the models, which then fail again.

The M3 case reproduces the trace at full size. A port stops inside PRB 50 of layer 7 of symbol s, so group 12 of s is muted with the claim held and ``rp`` stays there. A word-domain reset lets the scheduler mute its way to symbol s + 16 without pushing jobs, and a ``DEADLINE_TRIM`` of 544 ticks puts the deadline of group 11 of s + 16 before the marker of s + 17 and that of group 12 after it. The port's last three beats are sent so that ``release_go`` falls in the cycle before that marker move, using the latency measured on an earlier symbol. On the RTL before the fix the release came in cycle 575,958, the marker moved in cycle 575,959, and group 12 of s + 16 was issued and reached the array with the buffer data of s (104 passed, 2 failed). The case needs a port to stall inside a PRB for 16 symbols, which a frame FIFO that releases only whole frames does not do, but nothing in ``buf_ctl`` rules it out.

With the fix in the RTL and in the model, ``pipe_slots`` passes with its liveness property (564,559 states, 2,717,858 rules fired), and the ``buf_ctl`` unit test with the M3 case gives 106 passed, 0 failed for seeds 1 to 8. The ``ce_stale_job`` case does not reproduce the first trace in simulation. With a hold-off of one cycle it still passes, because the array's job there ends before the first marker after the reset.

The first trace of M4, from a weight run without resets, releases the group through a token that returns three cycles after its job, which the crossing FIFOs do not allow. A run in which the array never answers, so that only the take-back releases groups, then found the trace above (718,846 states). The M4 case reproduces it at full size. It measures the latency from a pushed weight section to the loader's lookup (4 cycles) and the cycles from the tick that passes a deadline to the mute (2), holds a word-domain reset over the last symbol of a slot, and pushes the weight section for the last group so that its lookup falls in the cycle of that group's mute. At 56 PRBs both came in cycle 643,672. On the RTL before the fix the group stayed Complete after its slot was released, and the weights of the same page and group four slots later were counted early (115 passed, 2 failed). With the fix the unit test gives 117 passed, 0 failed for seeds 1 to 8, and ``pipe_weights`` passes. At 51 PRBs the same case gave 107 passed, 2 failed before the fix and 109 passed, 0 failed after it.
