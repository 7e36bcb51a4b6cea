Release 1.2: three spine repairs, the 941 ps top and the grade's top laid out again
==================================================================================

Three faults of the spine were found in RTL simulation at the top's ports, each with an input that the interface
note allows. They were in every delivered configuration: release 1.0, release 1.1's top and the 1.125 GHz grade.
Release 1.2 repairs them in a source patch beside release 1.1's (``eco/release-1.2.patch``), applied to the same
copy of the sources, and lays out both tops again from it: ``gemshorn_12`` at 941 ps, a new level around release
1.0's partition, and ``gemshorn_1125`` at 888 ps with the grade's own scripts. Neither partition changes.

The faults and their repairs
----------------------------

Register fields across a core reset (``spine_regs``). The register side registered the access fields only when
it launched a request, and it launched only while it saw core ready. A core reset cleared the pending request, and
a request still held after it was launched with the fields then on the bus. So a request chained to an
acknowledge that came during a core reset, or a request taken just before one, was carried out with fields that
the host had already changed. The repair takes the request, and registers its fields, at the first edge that
samples ``reg_req`` after the previous acknowledge, holds them to the acknowledge in a new flag and the field
registers, and launches with them whenever the core is ready, again after a core reset that cut the request.

Late seed threshold (``spine_seed_finder``). The finder's threshold register loaded only in a cycle with no row
open and no step of words 0 to 6 running. With events back to back the closing pass of row 31 runs into row 0 of
the next event, so a step ran in every cycle and a new value could wait for the first gap in the streams. The
register now also loads on the step of word 7, the last decision of a row.

Cell ready inside a core reset (``spine_input``). The ready flop was cleared through the registered core reset,
which rises at the first ``clk_core`` edge after ``rst_core_n`` falls, so the clear acted at the second edge,
while the flop still showed the value that it took at the first. A beat offered at the second edge was taken by
the sender and dropped by the cleared port register. The port is now the flop gated by the registered reset.

Tests
-----

The top-level bench has three new parts in the patch (``tb/README.rst`` of the patched copy): ``reset_fields``
and ``reset_ready`` run after the ``reset_core`` run's own part, and ``threshold_late`` after the ``registers``
run's, because sign-off allows at most 12 bench runs. The reset watch now checks every ``cellN_ready`` from the
second edge of a core reset and ``clus_valid`` from the third, in every run, in place of the ninth. Run B1 built
the bench with Verilator 5.046 on release 1.1's spine and on the patched spine (the table names the parts):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1's spine
     - release 1.1's spine with the ready repair only
     - release 1.2's spine, 941 ps
     - release 1.2's spine, 888 ps
   * - ``reset_fields``
     - fails: ``cell0_ready is 1 at clk_core edge 2 of the core reset``
     - fails: ``core reset 1 clk_reg cycles after a read of SEED_THRESHOLD: read 00000000``
     - passes; 6 reads acknowledged inside the reset with each kind of chained access
     - passes; 6 and 6
   * - ``threshold_late``
     - fails: ``event 1 beat 0: expected 18000000000000000, got 0001f724144429881``
     - not run
     - passes; write acknowledged 87 cycles before the second event's first beat
     - passes; 88 cycles
   * - ``reset_ready``
     - fails: ``cell0_ready is 1 at clk_core edge 2 of the core reset``
     - not run
     - passes; 8 of 8 resets fell with a ready high at their first edge
     - passes; 8 of 8

Every other run of the bench passed on release 1.2's spine at both periods: workload 437 cycles at 941 ps and 441
at 888 ps, pile-up 428 and 432, BIST 1,300 cycles. The unit benches of the register handshake and the BIST
controller, with their mutants, passed on the patched copy (``tests/unit/control/run.sh``).

Layout
------

Release 1.1's top was an ECO on release 1.0's routed top. The repairs change register enables that synthesis
turns into clock gates, and add a register, so the derivation of release 1.1's ECO could not carry them without
new clock gates in a routed database. Both tops are therefore laid out again from the patched copy. Release 1.2's
top, ``gemshorn_12``, takes release 1.0's top scripts, settings, constraints, outline and grid, around release
1.0's partition; the grade's top takes the grade's. Both partitions rebuilt from the same sources to DEF and GDS
equal, byte for byte, to release 2.0's (``7a2b8b04...`` and ``8e76b52f...`` for the DEFs).

R12-T1, the first layout of ``gemshorn_12``, missed setup by 14.9 ps on one path: ``rst_core_n`` to the bypass mux
of its synchronizer, which the constraints bound to one core period after the mean clock arrival. The placer had
put the synchronizer 146 um from its pin, next to the synchronized reset's register in the middle of the spine;
release 1.0's layout had it 35 um from the pin (88 ps of slack on the same path). Three buffers on the wire and a
clock arrival 43 ps later at the reference pin made up the miss::

   rst_core_n (in)                                   840.8
   rebuffer126/Y (BUFx3_ASAP7_75t_R)                 880.9
   load_slew4115/Y (BUFx12f_ASAP7_75t_L)             911.9
   rebuffer127/Y (BUFx12f_ASAP7_75t_L)               941.6
   u_clock_reset.u_core_reset_sync.u_bypass/A1       955.9   required 941.0   slack -14.9

R12-T2 puts both reset synchronizers in a placement region 10 um deep across their two pins at the south end of the
spine (``RESET_SYNC_REGION``, set for ``gemshorn_12`` alone, so that release 1.0's top builds as before). Setup
then came to +47.3 ps and hold to +10.9 ps in the flow's routed report, with no overflow and no router violation.

The own checks on R12-T2 passed but flat timing (R12-C1): in the shift mode at FF, the input port path
``cell0_data[34]`` to its port register missed hold by 0.4 ps. The routing stage's repair sees such a path with far more slack (+30.9 ps on
this one, read on R12-T3's database with its extracted parasitics), because it times the ports from the mean
clock arrival of the top's registers, while flat timing takes that of both levels, 107 ps later in shift. R12-T3 raised the repair's hold margin from 3 to 8 ps and gained nothing
there (-1.4 ps, R12-C2), so the margin went back to 3 ps. R12-T4 instead puts one delay cell (HB1xp67) in front of
the 30 port registers whose paths had under 5 ps of flat hold slack in R12-C2, listed in
``flow/gemshorn_12/hold_delay_pins.txt``; their flat setup slack at SS was at least 78 ps. The grade's top showed
the same on two register-port paths in the shift mode at SS (R12-C3: ``reg_wdata[0]`` -6.7 ps, ``reg_addr[7]``
-0.4 ps), and R12-G2 gives those two registers a delay cell each.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup / hold, flow's routed report
     - flat timing, worst hold: func FF / shift SS / shift FF
   * - R12-T2
     - ``gemshorn_12``
     - +47.3 / +10.9 ps
     - +2.7 / +8.4 / -0.4 ps (fail)
   * - R12-T3
     - ``gemshorn_12``, hold margin 8 ps
     - +54.0 / +11.2 ps
     - +1.7 / +5.8 / -1.4 ps (fail)
   * - R12-T4
     - ``gemshorn_12``, 30 delay cells
     - +47.1 / +10.9 ps
     - +2.3 / +5.0 / +0.5 ps (pass)
   * - R12-G1
     - ``gemshorn_1125``
     - +28.1 / +9.5 ps
     - +8.3 / -6.7 / +8.3 ps (fail)
   * - R12-G2
     - ``gemshorn_1125``, 2 delay cells
     - +27.7 / +10.1 ps
     - +8.3 / +2.3 / +8.3 ps (pass)

Own checks and hand-off views
-----------------------------

The release chain's own checks ran on the final netlists of R12-T4 (run R12-C4) and R12-G2 (R12-C5), from the
patched copy, as ``scripts/signoff.sh`` runs them, and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (R12-C4)
     - grade (R12-C5)
   * - scan shift through all 72 chains
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - BIST on the netlists, every fail flag
     - pass, 1,300 cycles
     - pass, 1,300 cycles
   * - no BIST logic on the pin paths
     - pass, 52 macros
     - pass, 52 macros
   * - scan chain description
     - pass, 102,133 flops
     - pass
   * - idle standard-cell power
     - 5.8%
     - 5.7%
   * - flat timing
     - pass (above)
     - pass (above)
   * - clock tree, SLVT share, latency to the bank write
     - pass; 0%; 4 cycles
     - pass; 0.52%; 4 cycles

In R12-C4 the top's scan check first ended with ``top: no verdict``: it found no shift log when the simulation
finished, although the log, complete by then, ends with ``PASS shift: 72 chains, 96 bits each through every
flop, 1524 edges``. The patched copy had been made anew at 21:35:41, in the middle of that simulation, by the
layout make of R12-G2 started beside it: the grade partition's sources depend on the copy's stamp, whose digest
had changed with an edited file. The check runs from the copy, so its folder was deleted under it, and the
relative path of its log no longer resolved. The check, run again alone on the same netlists, passed (``scan:
PASS (part top)``). The sign-off of ``osd_part_1125`` (R12-S3) was also running from the copy at that moment, eight
minutes in, and passed every check.

The hand-off views of both configurations were built from these layouts and every check of them passed (runs
R12-H1 and R12-H2, ``handoff: PASS``).

Sign-off
--------

Each level was signed off again with the sign-off command, one run at a time. The partition's inputs are release
1.0's sources and bench and its layout is release 2.0's, so it ran under the release bars. The grade's partition
(its bench runs release 1.2's spine) and both new tops ran as whole sign-offs that record their figures in
``runs/signoff.csv``, since their figures are new.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - setup / hold
     - other figures
   * - R12-S1
     - ``osd_part``
     - SIGNOFF PASS, 29 checks, release bars, record 16 of 16
     - +29.7 / +6.6 ps
     - 437 event cycles, 1,300 BIST cycles, 95.0 mW (est.), drop 0.38% (est.)
   * - R12-S2
     - ``gemshorn_12``
     - SIGNOFF PASS, 29 checks
     - +56.6 / +6.7 ps
     - 63 of 63 slack items, 423.9 mW (est.), drop 1.90% (est.), lines 99.7%, branches 99.5%, mutants 100% (control 90%)
   * - R12-S3
     - ``osd_part_1125``
     - SIGNOFF PASS, 28 checks
     - +31.2 / +7.6 ps
     - 441 event cycles at 888 ps, 98.7 mW (est.), drop 0.39% (est.)
   * - R12-S4
     - ``gemshorn_1125``
     - SIGNOFF PASS, 29 checks
     - +25.1 / +2.3 ps
     - 63 of 63 slack items, 441 event cycles, 440.7 mW (est.), drop 1.99% (est.), lines 99.8%, branches 99.6%, mutants 100% (control 90%)

A first start of the top's sign-off, on R12-T2, failed its design check (``fail bench/runs: 15 runs (at most
12)``), because the three repair checks were first written as runs of their own, and was stopped. They became
parts of the reset_core and registers runs before R12-S2. Excerpts are in the record "Sign-off excerpts".

What was not run
----------------

- The release bars were applied to ``osd_part`` alone; the other three levels passed in runs that record their
  figures, and no second run under the release bars followed.
- Neither chain of ``make release`` ran from a clean clone on this release. The layouts, own checks, hand-off and
  sign-off ran as separate commands on one build folder, with the sign-offs run by hand in the order of the chains.
- Continuous integration ran on a clean clone of 489768f with an empty home folder and an empty build folder,
  after the sign-offs: ``ci: 27 passed, 0 failed`` in about 25 minutes. Later commits change documents and run
  records only.
- The stuck-at patterns of release 2.1 were not finished (record "Scan test patterns", run D11).
