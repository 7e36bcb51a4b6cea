Scan test patterns: stuck-at patterns for release 1.1 and the 1.125 GHz grade (D1 to D10)
==========================================================================================

Until these runs the block handed over no test patterns and no fault coverage figure: the scan check shifted every
chain but never ran a capture cycle. We wrote a pattern generator and fault grader of our own (``dft/``), made the
stuck-at patterns of both released configurations from their routed netlists, graded them, and played them on the
same netlists in simulation. The RTL, constraints, layout scripts and layouts are release 2.0's.

How the generator works
-----------------------

The model writer turns each routed netlist and its chain description into gates in capture-cycle form: each
kit cell as ANDs, ORs, inverters and XORs, checked against the cell's Liberty function on every input
combination; a scan flop as its loaded QN value and the value it captures, behind a mux on the clock gates of its
clock path; register-file outputs, the lockup latch and the reset synchronizer flops as unknown. The engine links
the top with its four partition instances (3,170,767 nodes, 102,132 flops), lists a stuck-at 0 and 1 fault on
every cell pin (4,238,978) and collapses them by equivalence (2,786,966). Faults on the shift path, the shift
clock's network and the scan enable's stuck-at-capture value are classed from the structure as detected by the
chain test.

Then it simulates random patterns three-valued, 64 at a time, and keeps those that detect faults first; targets
each fault left with a SAT formulation of its fanout cone and the fanin cone of that cone (CaDiCaL, from the
distribution's ``libcadical-dev``), with the register files' outputs unknown and ``test_mode`` and ``scan_en`` at
their capture values; packs the resulting cubes into patterns, asking the solver again under an open pattern's
bits where a cube does not fit; proves the faults that the solver finds untestable once more with every input
free (redundant, untestable by structure) or with only the register files free (blocked by them) or neither
(blocked by the test constants); compacts by reverse-order fault simulation; and grades each fault that turns a
clock gate's test enable off by shifting the chain test with that gate following its enable.

Attempts at the coverage goal
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - patterns
     - test coverage, all
     - time (8 threads)
   * - D1
     - first version: one solver round at 2,000 conflicts, proofs of untestability with the register files freed first
     - 2,482
     - 97.06%
     - 20.5 min
   * - D2
     - faults aborted at 2,000 conflicts tried again at 20,000; proofs with every input free first; cubes merged into
       the open patterns that conflict least with them
     - 1,475
     - 97.56%
     - 26.9 min
   * - D3
     - a pin on the same net as another pin of its cell proven redundant by its cell's truth table; clock-gate test
       enables stuck low graded by the chain test shifted with the gate following its enable
     - 1,493
     - 97.979%
     - 10.7 min

All three on release 1.1 (``gemshorn_eco`` with four ``osd_part``). D1 and D2 ran versions of the generator
before commit 4b006c1, D3 the generator of commit f3034de less its last change, which adds only causes to the
fault list. Each step was made for a cause found in the run before: D1's 3,792 aborted faults, and D2's 12,612
test enables stuck low, which the unit test's fault injection showed detected in simulation although the grader
called them undetected. The goal of 98% was missed by every attempt.

Results
-------

Release 1.1 (run D5) and the 1.125 GHz grade (run D6), each from its hand-off netlists and chain
descriptions by the generator stages of ``make eco-patterns`` and ``make grade-patterns`` (commit 4966da4's
generator, eight threads, seed 1):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1 (D5)
     - grade (D6)
   * - stuck-at faults, uncollapsed / collapsed
     -
     - 4,238,978 / 2,786,966
     - 4,220,904 / 2,791,620
   * - test coverage, collapsed: spine
     - at least 98%
     - 97.811%
     - 97.770%
   * - test coverage, collapsed: partitions
     - at least 98%
     - 97.996%
     - 98.004%
   * - test coverage, collapsed: all
     - at least 98%
     - 97.979%
     - 97.983%
   * - fault coverage, collapsed: spine / partitions / all
     -
     - 91.676% / 91.644% / 91.647%
     - 91.648% / 91.877% / 91.857%
   * - test coverage, uncollapsed: all
     -
     - 97.928%
     - 97.907%
   * - patterns after the chain test
     - at most 4,000
     - 1,493
     - 1,470
   * - test time at 100 MHz shift
     -
     - 21.39 ms (2,139,341 cycles)
     - 21.06 ms (2,106,428 cycles)
   * - generation, 8 threads
     - at most 1 hour
     - 12.4 min on 4 cores (10.7 min on 8 cores, D3)
     - 24.7 min on 4 cores
   * - peak memory of the generator
     - at most 8 GB
     - 2.7 GB
     - 2.9 GB

Collapsed faults by class:

.. list-table:: release 1.1 (D5)
   :header-rows: 1

   * - class
     - spine
     - partitions
     - all
   * - detected in capture (DS)
     - 139,235
     - 1,595,150
     - 1,734,385
   * - detected by the chain test (DC)
     - 88,268
     - 731,520
     - 819,788
   * - untestable by structure (UT, UO, UR, UC)
     - 15,565
     - 164,552
     - 180,117
   * - untestable in the test setup: test constants (BC)
     - 4,164
     - 37,304
     - 41,468
   * - untestable in the test setup: register files (BX)
     - 771
     - 8,608
     - 9,379
   * - aborted or undecided (AB)
     - 157
     - 1,672
     - 1,829
   * - undetected (ND)
     - 0
     - 0
     - 0

.. list-table:: grade (D6)
   :header-rows: 1

   * - class
     - spine
     - partitions
     - all
   * - detected in capture (DS)
     - 140,570
     - 1,607,680
     - 1,748,250
   * - detected by the chain test (DC)
     - 88,474
     - 727,568
     - 816,042
   * - untestable by structure (UT, UO, UR, UC)
     - 15,649
     - 158,892
     - 174,541
   * - untestable in the test setup: test constants (BC)
     - 4,269
     - 37,672
     - 41,941
   * - untestable in the test setup: register files (BX)
     - 772
     - 8,652
     - 9,424
   * - aborted or undecided (AB)
     - 182
     - 1,240
     - 1,422
   * - undetected (ND)
     - 0
     - 0
     - 0

The second run of the generator on the same model (D4) gave every pattern file and the fault list byte for byte,
and D5, run from the make file after two more changes that touch only the classes of undetected faults, gave the
same pattern files again. The SHA-256 of the pattern files:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1 (D3, D4, D5)
     - grade (D6)
   * - ``load.bits``
     - d15b96d58304ddc9329ef0544889026eae4ea52b41b3da313b70bc8915cfa9bf
     - c43c967d92e17250eecf036ddf0d0b422b3ff0cbd9e42e49bb750f3a496c668f
   * - ``capture_value.bits``
     - 8e244089f69944738e893499ce589c6e7fad24cda06b3d47960546db4f52ab38
     - 6801b5f32106aa95b46259c8ed95598b1bb74f2c725b7cd022e5fbd9c50585e8
   * - ``gemshorn.stil``
     - 34e612c3c9881bdf9e50e9bddf4acbcd1a9bd5731e2548ea34b45eaf12b87d18
     - 459ba1ca60bd685a50ffac7711a429f2f2f53d177f7b991dea5aaf5ac22ffa5d

The partitions alone, which the fault injection uses, have 635,079 (release 1.1) and 635,822 (grade) collapsed
faults, 948 and 977 patterns, and 97.997% and 98.005% test coverage.

What holds test coverage back
-----------------------------

The classes in the test coverage's denominator that are not detected, largest first, for release 1.1's block
(run D5, collapsed faults):

.. list-table::
   :header-rows: 1

   * - class and cause
     - collapsed faults
     - share of the denominator
   * - BC, cause 3: reaches a clock gate's enable, and every gate is open in capture
     - 40,955
     - 1.57%
   * - BX: blocked by a register file's unknown output
     - 9,379
     - 0.36%
   * - AB, cause 2: a clock gate's test enable stuck low, which the chain test leaves undecided
     - 1,828
     - 0.07%
   * - BC, other causes: ``test_mode`` or ``scan_en`` held, shift-clock faults with no effect, 10 undecided proofs
     - 513
     - 0.02%
   * - AB, cause 0: the solver's conflict limit
     - 1
     - 0.00%

The denominator is 2,606,849 faults, of which 2,554,173 are detected (97.979%); 540 more would reach 98%.
The grade's block has the same causes in nearly the same numbers (run D6): 41,941 blocked by the test constants,
9,424 by the register files, 1,420 test enables undecided and 2 aborted, of 2,617,079.

The test constants block most: every clock gate's test enable is on ``test_mode``, so in capture every gate is
open and the logic of its enable is never observed. The routed netlists hold 2,653 gates per partition and 1,525
in the top, all but the top's four root gates inferred by synthesis (3,419 in the partition at run P2, run record
"Clock-gate inference").

Clock-gate analysis
~~~~~~~~~~~~~~~~~~~

As analysis only, a copy of each model was graded with every clock gate's test enable on ``scan_en`` instead,
which is low in capture, so that each gate follows its enable there (runs D7 and D8, same generator):

.. list-table::
   :header-rows: 1

   * - configuration
     - patterns
     - test coverage: spine / partitions / all
     - faults blocked by the test constants
   * - release 1.1, as built (D5)
     - 1,493
     - 97.811% / 97.996% / 97.979%
     - 41,468
   * - release 1.1, test enables on ``scan_en`` (D7)
     - 2,692
     - 99.550% / 99.571% / 99.569%
     - 34
   * - grade, as built (D6)
     - 1,470
     - 97.770% / 98.004% / 97.983%
     - 41,941
   * - grade, test enables on ``scan_en`` (D8)
     - 2,203
     - 99.537% / 99.587% / 99.582%
     - 36

With the test enables on ``scan_en`` the gates' enable logic is observed through the flops behind each gate, which
hold in capture when the enable is low, and test coverage rises by about 1.6 points, to above the goal, at the
cost of about 1,200 and 700 more patterns. The flops behind a gate would then shift only with ``scan_en`` high,
which the shift already has. This is the one change that the figures point to; it is a change of the design and
is left to a later release.

No design change is part of this work.

Proof in simulation
-------------------

The STIL file that ships is read back by ``dft/stil_read.py``, which shares no code with the writer, and played
through the top's ports on the hand-off netlists (``dft/simulate.sh``, zero delay, from X):

.. list-table::
   :header-rows: 1

   * - run
     - configuration, mode
     - patterns
     - bits compared
     - mismatches
     - time, peak memory
   * - D9
     - release 1.1, serial
     - chain test, 0 to 3, and 420, 505, 526, 1261 (seed ``serial-sample-1``)
     - 903,876 at ``scan_out`` and the outputs; 919,188 cells checked after each load
     - 0
     - 46.8 min, 2.3 GB
   * - D9
     - release 1.1, direct
     - all 1,493, in 24 runs of 64
     - 149,605,689 (149,451,910 of them in cells after capture)
     - 0
     - 56.6 min, 6.3 GB a run
   * - D10
     - grade, serial
     - the same slots (seed ``serial-sample-1``)
     - 903,756 at ``scan_out`` and the outputs; 919,188 cells checked after each load
     - 0
     - 70.7 min beside other runs, 2.2 GB
   * - D10
     - grade, direct
     - all 1,470, in 23 runs of 64
     - 147,297,690 (147,146,280 of them in cells after capture)
     - 0
     - 117.4 min beside other runs, 5.2 GB a run

From one of the release 1.1 logs::

   SUMMARY direct: batch 0, 64 patterns, 6414252 bits compared, 0 mismatches, 6407660 cells checked after capture, 0 wrong, 0 direct loads that did not take
   top serial: chain test and 8 patterns, 903876 bits compared, 0 mismatches, 919188 cells checked after load, 0 wrong

On release 1.1's partition alone (948 patterns), the serial sample passed with 202,644 bits compared and the direct
run of every pattern with 21,298,764, both without a mismatch. The check was seen to fail on three bad copies of
that STIL file: an expected unload bit of ``scan_out[5]`` turned over (one mismatch), chain 5 written in reverse
order (``tpl_addr_q[3]`` holds 1, expected 0, after the load) and a direct-mode expected bit turned over (cell
``u_templates.value[263]`` holds 0, expected 1).

Fault injection checks the grader itself. Faults chosen by the named seed ``injection-1``, 50 that the grader calls
detected and 20 of its other classes (aborted faults carry no claim and are not drawn), were forced one at a time in
copies of the partition's netlist and simulated with the partition's own patterns, the detected ones on the patterns
that the grader names (the chain test for DC), the others on every pattern in direct mode. A mismatch is an output
or cell at the opposite known value; in the chain test an unknown counts too, since a DC fault stops a flop or
clock branch that then holds its unknown power-up value against the 0011 stream.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - result
   * - D9, release 1.1's partition (948 patterns)
     - 50 detected: 40 DS, 10 DC
     - 50 agree: every DS fault mismatches on the pattern that the grader names, every DC fault in the chain test
   * - D9, same
     - 20 of the other classes: 12 UR, 5 BC, 1 BX, 1 UT, 1 UO
     - not finished: stopped after 50 minutes to leave the machine to the rehearsal of continuous integration,
       with none of their seven groups through all 948 patterns
   * - D10, the grade's partition (977 patterns)
     - 50 detected: 39 DS, 11 DC
     - 50 agree, in 9.8 min on six cores
   * - D10, same
     - faults of the other classes
     - not run in this session

An earlier run of the same check on the same partition patterns, before a mismatch had to be a known opposite value,
had played a BC and a BX fault on all 948 patterns without a mismatch, and had agreed on 50 detected faults too.
So the grader's detected claims are confirmed on this sample, while its claims of untestable faults are checked
on the unit netlist only (9 redundant, 1 and 5 blocked by the test constants, all without a mismatch).

On the unit netlist (the seed finder, ``tests/unit/dft``) the same check passes on 30 faults, and on 5 more of the
classes that claim a testable fault not detected. Before the grader left the clock-gate test enables that the chain
test does not show undecided, it called them undetected, and this check failed on every one of them that it drew:
``clockgate$_9/SE`` stuck at 0 mismatches from pattern 0 on. That finding is why those faults are now aborted
(cause 2) and not undetected.

What went unchecked
-------------------

- Release 2.1 is not made. Neither release chain ran with its pattern step, and ``make eco-patterns`` and ``make
  grade-patterns`` did not run as single commands: their generator, STIL and check stages ran as their own
  make targets, and the simulations and the injection with the same commands by hand, in one session, while
  the make files were still changing (the hand-off netlists and chain descriptions are release 2.0's).
- The clock gates' test enables stuck low are graded through the chain test alone: 1,828 (release 1.1) and 1,420
  (grade) are left undecided (AB), and on the unit netlist simulation shows such faults detected by the
  patterns' own loads and captures. The grader may therefore understate the coverage by up to 0.07%.
- Faults that reach only register-file inputs (10,304 collapsed at release 1.1) are counted untestable by
  structure, since the black-box register files hide them from every pattern; the BIST exercises those paths.
- The serial simulation plays nine slots of each configuration through the ports; every pattern runs only in
  direct mode, on a copy of the kit's flop models with a load mux in front of the storage. Direct batches start
  from X, so register-file and lockup-latch state is not carried from batch to batch.
- Every simulation runs at zero delay. No mode times the capture cycle, so its timing at 10 ns is not checked.
- ``ScanCells`` marks a cell with ``!`` where it holds the complement of the cell before it, our reading of IEEE
  1450; a tester's reader that takes the mark otherwise would invert those cells.
- The pattern files depend on the generator's thread count, which the make file pins at 8.

Run D11: release 1.2's top
--------------------------

Release 1.2 (run record "Release 1.2") lays out a new top, so the patterns of D5 do not apply to it. D11 ran the
generator alone on release 1.2's hand-off netlists and chain description (run R12-H1), with eight threads pinned
to two cores while the sign-off of the top ran on the others (``make build/handoff/patterns/SHA256SUMS``, commit
e5ee920 with the documents of release 1.2 in progress):

.. list-table::
   :header-rows: 1

   * - figure
     - D5, release 1.1
     - D11, release 1.2
   * - patterns after the chain test
     - 1,493
     - 1,943
   * - test coverage, spine / partitions / all
     - 97.811 / 97.996 / 97.979%
     - 97.847 / 97.995 / 97.982%
   * - fault coverage, all
     - 91.65%
     - 91.649%
   * - test time at 100 MHz shift
     - 21.4 ms
     - 27.83 ms
   * - generator time and memory
     - 12.4 min on 4 cores, 2.7 GB
     - 21.2 min on 2 cores, 2.8 GB

The coverage report is ``runs/patterns/release_1_2.coverage.rst`` and the checksums stand in
``runs/patterns/SHA256SUMS``. The serial simulation then ran on the same netlists, on two cores
(``make build/handoff/checks/patterns/simulation_serial.passed``): the chain test and eight patterns (0 to 3, 420,
505, 526, 1261), 903,885 bits compared at the ports, 0 mismatches, in 2,828 s. Not run for D11: the direct
simulation of every pattern, the STIL self-test, the fault injection and a second run of the generator, so
nothing says yet that every one of the 1,943 patterns passes or that the same thread count gives the same files
on two cores as on eight. The grade's patterns were not made for
its new top. Why D11 needs 450 more patterns than D5 was not looked into.
