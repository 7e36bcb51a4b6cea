Mutant survivors
================

Release 1.0 and release 1.1 signed off with seven mutants that no bench run caught: four in the spine, drawn at
both tops, and three in the partition. We went through each one from the RTL and the interface note to find
what it changes at the ports or in a register read-back, and in which situation. Three of them now fail a run.
The other four change only state that is reloaded before it is read, or only power, and no input sequence that
the interface note allows shows them. The reasoning for each is below. The RTL of both releases is unchanged
byte for byte, so no netlist or layout was rebuilt. Release 1.1's patch was moved onto the new bench. Its bench,
case and bench-note hunks moved, and its RTL hunks are unchanged.

Run F1 is sign-off's function checks (``--only design,bench,mutants,coverage --record``) of commit b4a49cd at
``osd_part``, ``gemshorn`` and ``gemshorn_eco``. All three passed. The record step wrote their bench figures
(``bench_event_cycles`` 437, ``bench_bist_cycles`` 1,300), which equal those recorded before, so
``runs/signoff.csv`` did not change. From the top's report:

::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 324 s
            note: survivor 90 (control): rtl/spine/spine_row_buffer.sv:47: bit 1 of a constant inverted in 'if (clear) begin', ...
            note: survivor 98 (control): rtl/spine/spine_part_port.sv:121: bit 0 of a constant inverted in 'linger - 4'd1', ...
    N/A   record       2 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL gemshorn (not signed off): 4 passed; not applicable: record; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - level
     - place and change
     - outcome
     - check or reason
   * - top
     - ``spine_bist.sv:58``, ``bist_pending`` stuck at 1 in ``run_begin``
     - caught in ``bist``, ``bist_traffic``, ``reset_core``
     - the streams reopen at a fixed time after a BIST run (new in the interface note)
   * - top
     - ``spine_regs.sv:119`` (118 at release 1.0), ``launch`` stuck at 1 for ``field_address``
     - caught in ``registers``
     - the access uses the fields registered at the edge that takes the request (new in the interface note)
   * - partition
     - ``part_lane.sv:240``, ``issue_a & a_fresh`` stuck at 0 in lane 5's ``value_reserve``
     - caught in ``pileup`` and ``reset_core``
     - a new pile-up event whose lane 5 fills the value queue
   * - top
     - ``spine_row_buffer.sv:47``, bit 1 of quadrant 1's ``flush_word`` reset value
     - survives, no test can reach it
     - the value is overwritten before it is read
   * - top
     - ``spine_part_port.sv:121``, bit 0 of the constant in ``linger - 1`` of partition 0
     - survives, no test can reach it
     - it keeps partition 0's clock gate open, which changes power only
   * - partition
     - ``part_update.sv:93``, ``drain_valid`` stuck at 1 in the numerator write
     - survives, no test can reach it
     - the extra writes are overwritten before they are read
   * - partition (control)
     - ``part_reciprocal.sv:34``, lane 7's ``step`` not cleared by the lane reset
     - survives, no test can reach it
     - the register is flushed or never read before it is reloaded

Caught mutants
--------------

**BIST run begin.** ``drained`` is registered from ``bist_armed``, which is registered from ``bist_pending``, so
``drained`` stays high for two cycles after the run begins. With the mutant, ``run_begin`` fires in all three
cycles. Each firing restarts the lead-in and zeroes BIST_CYCLES, so the count still reads 1,300 and the fail
flags are right, but the run ends and the streams reopen two core cycles late. The interface note now says when
a run begins and that every ``cellN_ready`` rises exactly 1,303 core cycles later. At the ports that is 1,305
cycles after the last cluster beat before the run, or 1,306 after the last fall of any ``cellN_ready``, whichever
is later. A monitor in the bench checks the reopening after every BIST start that the bench writes (15 in
``bist``, one in ``bist_traffic`` and one in ``reset_core``), and a run in which no reopening is seen fails.
Before it went into the note, the rule was checked on the RTL in 380 BIST runs with random starts (idle, during
traffic, across length errors, with back-pressure, and within ten cycles of the last cluster beat), outside the
repository, with no miss. That is evidence and not a proof.

**Register fields.** The block registers ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the ``clk_reg`` edge that
takes a request, and the core captures them two to three core cycles later. With the mutant,
``field_address`` follows ``reg_addr`` at every ``clk_reg`` edge. At 941 ps the core has captured the fields
within 2.9 ns, well before the next ``clk_reg`` edge, so the mutant shows only where the fields change after the
take edge and the core clock is slow enough to capture after the next ``clk_reg`` edge. The old note made the
host hold the fields until ``reg_ack``, which hid it. The note now says at which edge the block takes a request,
that the access uses the fields registered there, and that the handshake makes no assumption on the ratio of
the two clocks outside the resets. The ``registers`` run now turns the fields into noise one ``clk_reg`` cycle
after the take edge, for a write, reads and two back-to-back accesses, first at ``+period_ns`` and then with
``clk_core`` at 6 ns, and restores the period after it. The 941 ps pass does not fail with the mutant, as
expected. Some run must still apply the stated period, and the ``registers`` run applies 941 ps for all of its
other steps.

**Value queue of a lane.** In passes 1 to 4 the reservation in ``value_reserve`` is the only guard that keeps a
lane's pass A from writing a ninth value while pass B has not read the oldest one. Pass A gets ahead only while
pass B waits on a cell of many pairs, and no event of the old cases put more than seven values in any lane's
queue. The pile-up case has a ninth event, generated by ``model/gen_cases.py``, with seven seeds two cells apart
around (11, 24) and one isolated seed in every quadrant. The slot planner deals (11, 24), with seven pairs, to
lane 5 and then cells of one pair, so the reservation holds pass A back in passes 1 to 4. With the mutant two
values are overwritten in each pass and quadrant 0's amplitudes and shares come out wrong.

Failing lines in F1, from the sign-off command's mutant runs:

::

    top, mutant 4, test=bist_traffic:
      %Error: gemshorn_tb.sv:210: Assertion failed in gemshorn_tb.fail: streams reopened 1307 core cycles after
      the last cluster beat and 2013 core cycles after the last cell ready fell; expected 1305 after the beat or
      1306 after the fall, whichever is later
    top, mutant 91, test=registers:
      %Error: gemshorn_tb.sv:210: Assertion failed in gemshorn_tb.fail: SEED_THRESHOLD with the fields changed
      after the take edge, clk_core at 6.0 ns (001): expected 00003c5a, got 00000000 (mask 0000ffff)
    partition, mutant 27, test=pileup:
      %Error: gemshorn_tb.sv:210: Assertion failed in gemshorn_tb.fail: event 8 beat 1: expected
      000bb74178aa0dfbc, got 000bb74178d80dfd5

``gemshorn_eco`` fails the same two top runs with the same lines (``gemshorn_tb.sv:213`` in the patched copy).
Without a mutant, every run of the three levels passes.

Survivors that no test can reach
--------------------------------

Each of the four runs beside an unmutated copy of the design on the inputs of every bench run, at release 1.0
and release 1.1, in ``make survivor-harness``. It compares every top-level output in every ``clk_core`` and
``clk_reg`` cycle, and the output ports of all four partitions in every ``clk_core`` cycle. Next to each
survivor it runs a nearby mutant of the same logic that does change an output, and it passes only if no
survivor changes an output and every nearby mutant does. It also counts the cycles in which the state that the
mutant changes differs between the copies. In the run of ``make survivor-harness`` on commit d29dacf it passed,
with these figures per mutant (sums over the runs of a release):

.. list-table::
   :header-rows: 1

   * - mutant
     - role
     - release 1.0, 11 runs
     - release 1.1, 12 runs
     - state that differs, 1.0 and 1.1
   * - ``spine_row_buffer.sv:47``
     - survivor
     - no mismatch
     - no mismatch
     - ``flush_word`` in 70,106 and 76,337 cycles, never while ``flush_active``
   * - ``spine_row_buffer.sv:52``
     - nearby
     - 22,984 mismatches in 6 runs
     - 108,539 mismatches in 7 runs
     - ``flush_word`` in 941 and 1,493 cycles
   * - ``spine_part_port.sv:121``
     - survivor
     - no mismatch
     - no mismatch
     - partition 0's gate open in 36,869 and 82,838 extra cycles
   * - ``spine_part_port.sv:111``, ``busy`` left out of ``work_now``
     - nearby
     - 237,064 mismatches in 11 runs
     - 559,696 mismatches in 12 runs
     - ``linger`` in 55,668 and 102,177 cycles
   * - ``part_update.sv:93``
     - survivor
     - no mismatch
     - no mismatch
     - ``numerator`` in 14,343 and 19,789 cycles, no STORE read of a differing entry
   * - ``part_update.sv:93``, written in pass 2
     - nearby
     - 116,274 mismatches in 11 runs
     - 302,461 mismatches in 12 runs
     - 2,652 and 4,860 STORE reads of a differing entry
   * - ``part_reciprocal.sv:34``
     - survivor
     - no mismatch
     - no mismatch
     - ``step`` never differs
   * - ``part_reciprocal.sv:36``, ``start`` stuck at 0
     - nearby
     - 278,019 mismatches in 11 runs
     - 600,651 mismatches in 12 runs
     - ``step`` in 4,534 and 7,904 cycles

Each mutant was compared over 135,646 ``clk_core`` and 12,821 ``clk_reg`` cycles at release 1.0 and over
230,224 and 21,730 at release 1.1. A mismatch is counted once for the top and once for each partition in every
cycle where they differ. The bench passed in all 207 runs. The reciprocal survivor's state never differed, so
these runs do not exercise it at all. The comparison is evidence, and the proofs are the steps below.

**Closing-pass word of the row buffer** (``spine_row_buffer.sv:47``). With the mutant, quadrant 1's
``flush_word`` takes 2 in place of 0 on ``clear`` (a core reset or the restart after BIST).

1. ``flush_word`` is read in three places: the read address, ``stage0_word`` and its own increment with the
   end test. Each is selected by ``flush_active``.
2. ``flush_active`` rises only in the ``flush_start`` branch, which loads ``flush_word`` with 0 on the same
   edge. ``clear`` has priority over that branch and clears ``flush_active``.
3. While ``flush_active`` is 1, ``flush_word`` counts the edges since the last ``flush_start``, whatever
   ``clear`` loaded before.
4. So the value loaded by ``clear`` is held only while nothing reads it, and is overwritten before the next
   read. ``bist_mode`` does not enter this logic, and ``clear`` together with ``flush_start`` takes the ``clear``
   branch in both designs.

``make survivor-proof`` is a two-copy equivalence proof of the row buffer alone (the macro cut out, its read
data free, every input free, both copies from the same all-zero state). It compares the row buffer's ports,
and in a second pair of tasks also ``flush_active`` and, while it is set, ``flush_word`` and ``flush_row``. The
same proof on the nearby mutant of the ``flush_start`` load (line 52) must end on a counterexample. In the run
on commit d29dacf (15 s in all):

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - time
   * - ports
     - PDR
     - proved
     - 1 s
   * - ports
     - k-induction, 24 steps
     - proved
     - 5 s
   * - ports and closing-pass state
     - PDR
     - proved
     - 2 s
   * - ports and closing-pass state
     - k-induction, 24 steps
     - proved
     - 1 s
   * - nearby mutant, ports
     - PDR
     - counterexample at step 2
     - 1 s
   * - nearby mutant, ports
     - k-induction, 24 steps
     - counterexample at step 2
     - 0 s

No run of any length shows this mutant.

**Work flag of partition 0** (``spine_part_port.sv:121``). With the mutant, ``linger`` never counts down, so
``part_work[0]`` stays high from the first work until a core reset.

1. ``part_work`` drives only the enable of the partition's clock gate, OR-ed with the core reset and the ready
   window. The mutant therefore only adds edges to partition 0's clock, and only where the unmutated gate has
   closed, at least 16 cycles after the last work.
2. On such an edge the partition's inputs hold: the valid, last, write and BIST mode inputs are 0, and the
   spine loads the cell, seed and template data registers only with their valid or write. The two inputs that
   move are ``clu_stall``, which pulses while the sorter has room, and the BIST inject select, which is loaded
   when a start is accepted.
3. Inside the partition every valid and enable flag is 0 and every state machine is idle, so flops with an
   enable hold. Flops without one load from inputs that hold, and their pipelines, the reciprocal's twelve
   steps the deepest, have settled within the 17 edges that the unmutated gate still gives after ``busy``
   falls.
4. Four groups keep moving on idle edges: the lanes' weight ``phase``, a loop of data registers through the
   amplitude update's multiplier and divider, the registered ``clu_stall`` and the registered inject select.
   ``phase`` is cleared by the next pass start before the share pass reads it. The loop's values enter
   ``amplitude``, ``prepared``, ``numerator`` and the cluster registers only with a valid bit, and the valid
   bits are 0 while idle. ``clu_stall`` is read only while a burst waits to leave, and the gate is open from an
   event's first beat to then, so it is fresh. The inject select is loaded on the same edge as ``bist_mode``.
5. So partition 0's outputs are equal in every cycle, and the spine sees the partition only through them.

The mutant shows only in power and, at gate level, through the partition's scan chains, which need
``test_mode``, a static input. No RTL run of any length shows it. There is no formal proof of this one: a
two-copy comparison of the partition did not fit.

**Numerator write** (``part_update.sv:93``). With the mutant, ``numerator[drain_index]`` is written in every
cycle of pass 1, valid or not.

1. The drain's pass and index registers load every cycle, so the pass reads 1 from the start of an event's
   pass 1 to the end of its pass-1 drain, and in idle time after any event reset until the next pass-1 drain.
   Every extra write comes before a pass-1 drain.
2. That drain takes eight cycles without a stall and writes all eight entries, used seeds or not, because the
   drain order is a permutation of the eight slots. The seed table of the event being fitted cannot change
   meanwhile.
3. ``numerator`` is read only as the factor of a STORE, under ``quotient_valid``. The event's first quotient
   comes seven cycles after the drain's last write. The previous event's last quotients land in its pass 5.
4. An event reset (core reset, partition reset or the restart after BIST) clears the drain's valid pipeline at
   once, and one cycle later the update's and the divider's valid chains, so no quotient is in flight when the
   idle writes begin.

So every extra write is overwritten before it is read, for any reset length. A changed copy of the bench,
outside the repository, also moved a core reset over 101 points of an event, with the full reset length and
with the partition's reset cut to 8 cycles, and saw no difference at the ports and no read of a changed entry.
That sweep needs a change to the bench, so it cannot be rerun from the repository and ``make survivor-harness``
covers only the bench's own reset points.

**Reciprocal step register** (``part_reciprocal.sv:34``). With the mutant, lane 7's 12-stage ``step`` shift
register keeps shifting during the lane reset in place of clearing.

1. ``start`` is the lane's ``weight_start``, which is reset, so from the second reset cycle on the register
   shifts in zeros and is empty after 13 cycles.
2. At the top the core reset lasts at least 16 ``clk_core`` cycles, the partition clock runs through it, and
   the lane reset lasts as long (44 cycles in ``reset_core``). After every core reset the mutant's state equals
   the unmutated one.
3. The restart after BIST is a one-cycle lane reset, but a run begins only once the block has drained, so no
   weight is in flight and ``step`` is already 0.
4. The partition's own port allows a reset of 8 cycles, which the top never drives. A step left in flight then
   leaves the register within twelve cycles. Its output is used only in the share pass (the reset puts the
   sequencer in pass 1), its multiplier result only for an issued pair, and each holding register is loaded by
   its own weight before it is read. None of these comes before a new event has arrived in full.

No run of any length shows it at the top. A changed copy of the bench, outside the repository, ran 102 cases
with partition 0's reset cut to 8 cycles during lane 7's share pass, 25 of which left ``step`` set after the
release, and saw no difference at the ports. That sweep cannot be rerun from the repository. Over the bench's
own runs ``make survivor-harness`` never sees lane 7's ``step`` differ, because no bench run resets the
partition while a weight is in flight, so its clean result for this survivor shows nothing.

Both targets fail on a bad input. Besides the nearby mutants above, the following were run on commit d29dacf,
and each ended in a failure of the target: a source tree without the row buffer, a row buffer whose edited line
reads otherwise, no ``sby`` on the path, a one-second limit on each proof task or each simulation, a design
file that does not exist, a row buffer in which ``clear`` holds ``flush_active`` (so the survivor does reach the
ports), and the two row buffer mutants with their roles swapped. From these runs:

::

    mutants: no build/nowhere/rtl/spine/spine_row_buffer.sv
    proof: FAIL (no copies to compare) (0 s)
    proof: FAIL (no sby on PATH) (0 s)
    FAIL  pdr: wanted PASS, got FAIL, counterexample at step 5 (sby exit 2), log build/demo/s4/proof/pdr.log
    FAIL  pdr: no end within 1 s, log build/demo/s5/proof/pdr.log
    harness: FAIL (release 1.1: no design file build/nowhere/design.json)
    harness: FAIL (release 1.0: mutants: .../spine_row_buffer.sv:49 reads "      flush_word   <= 3'd0;", not
    "      flush_word   <= '0;")
    1.0 row_buffer_52: the survivor changed an output
    1.0 row_buffer_47: the nearby mutant changed no output, so the comparison shows nothing for row_buffer_52

Figures
-------

Before is run R2 for ``osd_part`` and ``gemshorn_eco``, and the function checks of commit 1b49910 for
``gemshorn``. After is F1.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, before
     - mutants caught, after
     - control mutants, before
     - control mutants, after
     - survivors after
   * - ``osd_part``
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - ``part_update.sv:93``, ``part_reciprocal.sv:34``
   * - ``gemshorn``
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - ``spine_row_buffer.sv:47``, ``spine_part_port.sv:121``
   * - ``gemshorn_eco``
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - the same two

Coverage did not move below its bar: partition lines 100% and branches 99.4%, top lines 99.7% and branches
99.5%, in F1. The 11 runs took 4.1 s of simulation and the 12 of release 1.1 took 8.7 s in F1 (6.7 and 10.3 s in
a run beside two others, against 6.9 and 10.2 s before), under the 40 s allowed. ``bench_event_cycles`` stays 437 and
``bench_bist_cycles`` 1,300.

Not checked, or weak
--------------------

- The four survivors above stay survivors in sign-off's report. Their answer is the reasoning here, not a test.
  The row buffer's has a proof of its own; the work flag's rests on reasoning and on simulation only.
- The row buffer's proof covers the row buffer alone, from one common start state. The harness also starts
  both copies with every register at 0, as sign-off's bench runs do.
- Over the bench runs the reciprocal survivor is not exercised at all: lane 7's ``step`` never differs between
  the copies. The short partition resets and the reset sweep that did exercise it, and the numerator write's
  reset sweep, were run on a changed copy of the bench and cannot be rerun from the repository.
- The harness's probe reloads ``linger`` with 1 in place of 15, so partition 0's gate closes one edge after the
  work flag falls. ``linger`` then differed in 90,800 cycles at release 1.0 and 138,761 at release 1.1, and no
  compared output changed in any run. No run therefore shows the linger length in either direction, and step 3
  of the work flag's reasoning (the pipelines settle within the 17 edges) is not checked by simulation.
- The harness runs on the simulator's Verilator-compatible build with the kit's cell models, not on sign-off's
  own simulator and cell models. That simulator reports that it keeps one over-wide index uncut
  (``spine_cluster_sorter.sv:183``), as the standard says; both copies get the same handling, and the bench
  passed in every run.
- ``make survivor-proof`` takes under 20 s and can join continuous integration. ``make survivor-harness`` takes
  8 to 10 minutes on two cores (500 s and 601 s in its two runs) and is run by hand, so a change to the bench or
  the RTL that breaks a survivor's comparison is seen only when someone runs it.
- The BIST reopening rule was found on the RTL by simulation before it went into the note, and no proof backs
  it. The bench checks it at the 17 starts its runs write.
- The monitor takes the first rise after at least 1,280 cycles with every ready low as the reopening. A longer
  closure in these runs would be misread, and would fail the run rather than pass it.
- The handshake's independence of the clock ratio is checked at 6 ns only, and not across resets. With a core
  clock of about 10 ns or slower, a request just after a register-port reset could reach the core before it
  leaves reset; this is reasoning, not simulated.
- The new pile-up event is tuned to the current slot planner. It covers lane 5 only, and a planner that dealt
  (11, 24) to another lane would leave it passing without covering the reservation. A fault in the reservation
  of another lane would not be seen, and the mutant's other failure, a stall after exactly eight pops, is not
  exercised.
- The partition-level situations (an 8-cycle ``rst_n``, a ``bist_mode`` pulse in the middle of an event) were
  simulated only outside the repository, because the top never produces them and there is no partition bench.
