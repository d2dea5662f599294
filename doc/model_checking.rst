Model checking of forwarding and layer control
==============================================

Two parts of the accumulation buffer depend on the order of events more than on arithmetic.
Inside an accumulate lane, a beat reads its row at the end of S2 but adds in S4, and the three
beats ahead of it may still be writing that row, so its operand must come from the right one of
S5, S6, S7 or the bank. Around the lanes, layer starts, beats, drain transfers and ``layer_done``
must stay in step between the block, the array's sequencer, software and the vector unit. We
check both with two small Murphi models in ``model/``, which ``make model`` runs in CI.

Pipeline model
--------------

``model/acb_pipeline.m`` follows one lane of one bank, one clock edge per rule, from the cycle in
which a beat drives the read address (S2) to the bank write at the end of S5. At each edge the beat
that sat in S2 is chosen freely: a bubble, or a beat with any row, first and last flags, fold and
psum. The model holds the registers below and nothing else. As in the specification, there is no
stall and no bypass other than the three forwards, youngest first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Content
   * - S3 beat and read data
     - The macro's registered read, or UNDEF when the write at the same edge hit the same row.
   * - S4 beat, read-data register and select
     - The select is registered from the S3 row compares against the writing beats in S4, S5
       and S6, which are in S5, S6 and S7 when it is used.
   * - S5 beat and result
     - Drives the write port, or goes to the drain on a last pass.
   * - S6, S7
     - Forwarding registers with their row tags, loaded only by writing beats.
   * - Bank
     - One sum per row.
   * - Reference (not hardware)
     - The sum that each row should hold, updated when a beat reaches S2.

UNDEF is a fifth value beside the four sums. The model checks the following at every edge:

* Every operand that the adder takes, from a forward or from the bank, equals the reference sum
  before the beat. A first pass may discard an undefined read, because its result lane selects
  zero, but UNDEF never reaches the adder, S5 or the bank.
* The S5 result equals the reference after the beat, both when it is written and when it goes to
  the drain.
* A row with no write in flight holds its reference sum.
* The write lands exactly six edges after the ingress edge. Each beat carries its age for this.

S0 and S1 are left out. They delay every beat alike and nothing reads or bypasses them, so the
reference taken at S2 equals the one taken at ingress, and a beat's age starts at 2 there.

The two lanes of a bank share the row compares and the select but no data, so the model checks one
lane at a time and runs twice. With ``PAIR_LANE`` at 0 the lane is a result lane on every beat.
With ``PAIR_LANE`` at 1 it is the second lane of a fold group, a result lane on an unfolded beat
and a non-result lane on a folded one, where it adds zero to its old sum and writes it back. Lanes
2 and 3 of a fold-4 group behave as lane 1.

The sizes are the smallest at which beats collide. Two rows let a beat to another row sit between
two beats to one row. Sums have two bits and wrap, and psums are 0 or 1. A wrong operand misses
one, two or three writes to its row, and with a psum of 1 each of those writes changes a two-bit
sum, so a wrong source always shows on some path. Psums of 2 and 3 would add states without
adding a case. For example, three middle passes with psum 1 in consecutive cycles to a row that
holds 0 must take the operands 0, 1 and 2 from the bank, S5 and S5. Taking S6 in place of S5
gives the third beat 1 instead of 2.

Message model
-------------

``model/acb_messages.m`` follows layer control and the drain, one clock edge per rule. In each
cycle the sequencer may send a beat and a layer start, software may arm the next descriptor, and
the vector unit drives ``drain_ready``. A message that the block does not expect in its state is
an error:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Message
     - Expected when
   * - Layer start
     - ARMED is set, no layer takes beats or this cycle's beat is the active layer's last, and
       fewer than eight layers are unfinished.
   * - Beat
     - A layer takes beats.
   * - First pass (also first and last)
     - The row has no open sum. Otherwise the open partial sum would be overwritten.
   * - Middle or last pass
     - The row has an open sum.
   * - Drain transfer
     - The output register holds a result.

The neighbours keep these rules, which *Silkworm-ACB interface* states:

* Software arms only once it reads ARMED clear, and only then lets the sequencer start.
* The sequencer starts only on an armed descriptor, once it has sent the previous layer's last
  beat (possibly in the same cycle), and while fewer than eight of its started layers are
  unreported. It counts a ``layer_done`` at the edge that ends the cycle in which it is high.
* The sequencer sends each row's passes in order and marks the last beat of a layer. It may choose
  any row and may leave a row open at the end of a layer.
* The vector unit drives ``drain_ready`` freely. The model notes a burst in which it broke the
  drain contract.

Beyond those errors the model checks that results leave the drain in the order in which their
last passes arrived, by transfer or drop, that no result is dropped in a burst that kept the
contract, and that ``layer_done`` goes only to a layer whose beats are all written and whose
results, with every older result, have left the drain. Each result carries the count of older
results still in flight and each beat its layer's place among the unreported layers, which keeps
these checks finite. A liveness property covers deadlock: from every reachable state, a state with
no unfinished layer can be reached, so every started layer can still be reported, including one
whose result was dropped.

The model has two rows, D1, D2 and the buffer of four results, the contract of three ready-low
cycles and the limit of eight unfinished layers. S0 to S5 are shortened to two stages. They delay
every beat alike and the sequencer may leave gaps, so the shorter pipeline reaches the same orders
of events with fewer beats in flight. The liveness proof at eight layers runs past five minutes,
so it runs on a copy with a limit of four.

Cover points
------------

Both models name the cases they must reach, and a cover point that is never reached fails the run.
They include a start into the last free layer slot, a start in a cycle with ``layer_done``, a start
in the cycle of the previous layer's last beat, a row open at the end of a layer, a written last
beat that waits for a result ahead of it, two layers completing in one cycle, a dropped result
that is its layer's last, the buffer full within the contract, each of the S5, S6 and S7 forwards
taken, a non-result lane taking a forward, a same-edge read on a middle pass, a last pass just
ahead of a beat to its row, and a sum that wraps.

Results
-------

The runs below were measured on the project machine with four threads each. All of them pass,
with every cover point reached.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Settings
     - States
     - Time
   * - ``messages``
     - eight layers, no liveness proof
     - 2,847,331
     - 91 s
   * - ``messages_liveness``
     - four layers, liveness proof
     - 203,562
     - 31 s
   * - ``pipeline_lane0``
     - result lane
     - 510,954
     - 11 s
   * - ``pipeline_lane1``
     - second lane of a fold group
     - 1,625,002
     - 49 s

Times vary by about a tenth with the load on the machine, and the fault runs below take about
40 s together. The models found no fault in the design as specified, once the decisions below
were made.

Decisions
---------

The specification left these open. The models fixed them, and *Silkworm-ACB interface* now
states them.

* A layer keeps its slot among the eight unfinished layers until the edge that ends the cycle in
  which its ``layer_done`` is high. The sequencer counts the same way, so a ``layer_done`` in the
  cycle of a start never frees a slot for that start.
* A layer whose last beat is written completes together with the youngest result ahead of it in
  D1, D2 or the buffer, or at the write if the drain is empty. A dropped result hands its own
  completion and those waiting on it to the youngest result still in the buffer. One result
  leaving can therefore complete several layers, and ``layer_done`` then pulses in consecutive
  cycles.
* A row may stay open across a layer boundary. Its result leaves with the layer of its last pass
  and takes that layer's fold, output mode and shift.
* A first pass to an open row and a middle or last pass to a row without a first pass are errors of
  the sequencer. The block neither detects nor counts them.
* Each lane keeps its own sum. A beat adds to its result lanes and leaves the other lanes' sums as
  they were, so layers with different folds may share a row. In simulation the bank starts as X,
  so a non-result lane of a row that was never written reads and writes back X. The testbench must
  accept X in those bank halves, and the lane's drain slot is zero whatever the bank holds.
* The forwarding select is one per bank pair and depends only on the row compares. Only the zero
  operand of a first pass depends on the lane.
* The drain contract counts ready-low cycles with ``drain_valid`` high from the last cycle with
  ``drain_valid`` low. A fourth such cycle breaks it, and only a cycle with ``drain_valid`` low
  restores it.

What the models leave out
-------------------------

* Resets, clock gating, the CSR domain and AXI4-Lite timing. Arming is one step.
* The descriptor fields, the address generator and the group contexts. The sequencer picks rows
  freely and marks each layer's last beat itself, in place of the beat counter.
* Data in the message model, and the fold adders and drain formatting in the pipeline model.
* Psums of 2 and 3, more than two rows and the checking of a bank's two lanes together.
* More than two beats in flight between the ingress register and the write in the message model,
  and the liveness proof at eight unfinished layers.
* A ``layer_done`` later than the cycle after its layer completes. The model reports at the
  earliest time that the specification allows, and a later report only holds the sequencer back
  longer.

Planted faults and testbench cases
----------------------------------

``make model-faults`` runs seven copies of the models, each with one planted fault, and fails unless
every copy reports its expected error. Each counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Fault
     - Reported
     - Testbench case
   * - No S7 forward
     - undefined operand reaches the adder
     - ``forward_distance_three``: two middle passes to one row three cycles apart, with bubbles
       or other rows between. The second read meets the first write at the same edge.
   * - A non-result lane does not write
     - operand differs from the reference sum
     - ``fold_change_same_row``: an unfolded beat, a fold-2 beat and an unfolded middle pass to
       one row in consecutive cycles. Lane 1 keeps its sum across the folded beat.
   * - Oldest forward first
     - operand differs from the reference sum
     - ``same_row_stream``: middle passes to one row in every cycle. The third beat takes S5,
       not S6.
   * - A dropped result completes nothing
     - liveness property violated
     - ``drop_last_result``: ``drain_ready`` held low past the contract until a layer's last
       result is dropped. That layer and every later one still get ``layer_done`` in order.
   * - A buffer of three results
     - result dropped within the drain contract
     - ``ready_low_three_in_burst``: a gapless burst of results with ``drain_ready`` low in three
       cycles (no drop), then in four (one drop, OVERFLOW and DROP_COUNT).
   * - A written last beat completes its layer at once
     - layer_done before the results of the layer have left
     - ``written_layer_behind_result``: a layer ending with a last pass, then a one-beat layer
       whose beat is a write, with no gap. The second ``layer_done`` comes after the first
       layer's result has left the drain.
   * - A slot freed one cycle after ``layer_done``
     - start with every layer slot in use
     - ``start_after_done_at_eight``: eight unfinished one-beat layers held by ``drain_ready``
       low, then a start in the cycle after a ``layer_done``. The start is accepted.

Running
-------

The models need Rumur (Debian package ``rumur``). ``model/model.mk`` gives each run its own copy
of a model under ``build/model/`` with its constants set, generates the verifier's C with four
threads, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of five minutes. A run's
output stays in ``build/model/RUN.log``. ``make model`` fails on any error, time-out or cover point
not reached, and ``make model-faults`` fails on any fault that is not found. The stuttering
deadlock check is off, because a cycle model always has an idle step. The liveness property
covers deadlock instead.
