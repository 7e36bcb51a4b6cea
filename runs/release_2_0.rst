Release 2.0: releases 1.0, 1.1 and the 1.125 GHz grade from clean clones (R3, R4)
================================================================================

Release 2.0 holds the 1.125 GHz grade beside releases 1.0 and 1.1. Until this run no one commit had rebuilt all
four signed-off levels from a clean clone and passed. Runs R3 and R4 are the two chains of ``make release`` on
commit 9f93d59, each from a clean clone with an empty build folder, started together in one session. R3
(``make release-1.1``) rebuilt release 1.0's partition and top, applied the release 1.1 ECO, built and checked
the hand-off views, ran the release's own checks and signed off ``osd_part`` and ``gemshorn_eco`` under the
release bars. R4 (``make release-grade``) did the same for ``osd_part_1125`` and ``gemshorn_1125``.

Both chains passed every step, and all four levels gave SIGNOFF PASS under the release bars, each within the record
of ``runs/signoff.csv``. Every layout equals its last signed-off build, and every sign-off figure of releases 1.0
and 1.1 equals R2's but the mutant scores, which the bench changes of run F1 had raised.

Fitting the run to the machine
------------------------------

The machine has 15 cores and 47 GB of memory. The top's first release run of the grade (SGT2) stopped when the
build disk filled during DRC. Before this run we measured what each chain leaves in its build folder, from the
folders of the last whole runs, in which nothing had been removed:

.. list-table::
   :header-rows: 1

   * - chain
     - layouts
     - hand-off
     - own checks
     - sign-off
     - total
   * - releases 1.0 and 1.1 (S3's build folder)
     - 3.0 GB (partition 1.6, top 0.8, ECO'd top 0.6)
     - 0.7 GB
     - 4.7 GB
     - 8.8 GB (partition 4.2, top 4.6)
     - 17.2 GB
   * - grade (SG3's and SGT1's)
     - 2.4 GB (partition 1.6, top 0.8)
     - 0.7 GB
     - 4.5 GB
     - 8.7 GB (partition 4.2, top 4.5)
     - 16.3 GB

A top's DRC folder holds 2.8 GB of these while it runs. ``make release`` and its two chains now refuse to start
when the build folder has less free space than the chains' figure plus 10 GB (28 GB for releases 1.0 and 1.1,
27 GB for the grade, 55 GB for both). On a clone whose build folder was a 2 GB memory file system::

   $ make release-1.1
   signoff: release-1.1 needs 28 GB free in the build folder (/var/cache/small), which has 2 GB
   $ make release-grade
   signoff: release-grade needs 27 GB free in the build folder (/var/cache/small), which has 2 GB
   $ make release
   signoff: release needs 55 GB free in the build folder (/var/cache/small), which has 2 GB

Memory was sampled every 30 s during the grade's sign-off runs: a partition's sign-off alone at ``-j 4`` peaked at
33 GB (SG3), and SG4 and SGT2 side by side at 39 GB. The machine reached its whole 47 GB only when a rehearsal
of continuous integration ran beside a sign-off. The own checks build their netlist simulations with one compiler
a core (single compilers at 3.5 GB were seen) and run them in up to 6.4 GB. So a sign-off now takes a lock that
the own checks of either chain share and that one sign-off holds alone. The lock belongs to the machine, not to
the build folder, so that two clones keep to it.

The estimate came from the step times of the last runs:

.. list-table::
   :header-rows: 1

   * - step
     - releases 1.0 and 1.1
     - grade
   * - layouts, digest, hand-off
     - 870 s (S3)
     - about 900 s (a clean rebuild of both layouts took 441 s)
   * - own checks
     - 1,560 s (S3)
     - about 1,500 s (``make grade-checks``)
   * - partition sign-off
     - 3,764 to 3,813 s (S3, R2)
     - 4,321 to 4,546 s (SG3, SG4)
   * - top sign-off
     - 4,117 to 4,461 s (S3, R2)
     - 3,697 to 6,130 s (SGT3, SGT1)
   * - chain alone
     - 2.8 to 2.9 h
     - 2.8 to 3.6 h

With the two chains side by side and the four sign-offs one after another, ``make release`` takes about 40
minutes and then 4.4 to 5.3 hours of sign-off, 5.0 to 5.9 hours in all. That does not fit well inside one
session of eight hours, in which the work must land by the sixth. So ``make release`` is now also two targets,
``make release-1.1`` and ``make release-grade``, each runnable alone from a clean clone. A release is one
commit on which both chains pass, in one session or two.

Before the release run we rebuilt all five layouts from a clean clone of 61ec4bc (one commit before the two
release commits, with the same flow): every final DEF equalled, byte for byte, that of R2's build folder
(release 1.0 and 1.1) and of G2 and GT5 (the grade), and every GDS did once its write dates were cleared. The
grade's work had turned the partition's rules into one template for both builds, which changed the stage inputs
of release 1.0's levels; it changed nothing that they build.

The runs
--------

Both clones were made from 9f93d59 under ``/work``, beside the project's other checkouts, with ``build/`` linked to
a new, empty folder under ``/var/cache``, and both chains started at 21:49:57 UTC with the thread counts that the
release script sets (chain cores 0 to 6 and 7 to 14, eight threads a layout stage, ``-j 4`` a sign-off). Times
below are each step's own, and include any wait for the sign-off lock.

R4, ``make release-grade``, ended at 01:02:14 after 3 h 12 min: ``signoff: 24 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - steps
     - verdict
     - time
   * - patched copy of the sources
     - pass
     - 0 s
   * - partition and top to GDS and routed netlist
     - pass, pass
     - 236 s, 225 s
   * - layout checksums
     - pass
     - 29 s
   * - hand-off views of both levels and their checks
     - pass
     - 99 s
   * - floorplan and routed checks of both levels
     - 4 of 4 pass
     - 7 s
   * - core period and event bound read from the grade's files
     - pass, pass
     - 0 s
   * - scan shift through 72 chains, four-state reset, BIST on the netlists, BIST flags, BIST structure, scan
       chain description
     - 6 of 6 pass
     - 258, 5, 348, 61, 12, 21 s
   * - idle power, flat timing, clock tree, SLVT share, bank write latency
     - 5 of 5 pass
     - 495, 111, 48, 3, 19 s
   * - sign-off of ``osd_part_1125``, ``--release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - 4,656 s (lock taken after 86 s)
   * - sign-off of ``gemshorn_1125``, ``--release``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 4,904 s (lock taken after 43 s)

Every figure of R4 equals the grade's last runs on G2 and GT5 (SG4, SGT3 and ``make grade-checks``): setup +31.2
and +19.0 ps, hold +7.6 and +6.9 ps, 111,950 and 46,277 placed cells, 776,987 and 478,090 um of wire, 98.65 and
440.53 mW, drop 0.39% and 1.96%, 441 event cycles and 1,300 BIST cycles; flat timing +11.4 ps setup at SS and
+7.1 ps hold at FF, idle power 5.6%, SLVT 0.54% in all, latency 4 cycles, and all 72 chains shifted (the top in
198 s). The sign-off lock held as intended: the grade's partition sign-off waited 86 s for the other chain's
clock report to finish, and that chain's last two own checks then waited for both grade sign-offs.

R3, ``make release-1.1``, ended at 03:33:44 after 5 h 44 min (about 2 h 37 min of it waiting for the grade's sign-offs): ``signoff: 23 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - steps
     - verdict
     - time
   * - patched copy of the sources
     - pass
     - 0 s
   * - release 1.0's partition and top, the release 1.1 ECO stage, each to GDS and routed netlist
     - pass, pass, pass
     - 222 s, 210 s, 103 s
   * - layout checksums
     - pass
     - 54 s
   * - hand-off views of the partition and the ECO'd top and their checks
     - pass
     - 112 s
   * - floorplan and routed checks of both levels
     - 4 of 4 pass
     - 8 s
   * - scan shift through 72 chains, four-state reset, BIST on the netlists, BIST flags, BIST structure, scan
       chain description
     - 6 of 6 pass
     - 268, 6, 356, 56, 11, 19 s
   * - idle power, flat timing, clock tree, SLVT share, bank write latency
     - 5 of 5 pass
     - 517, 121, 4,613, 4,863, 15 s (the clock tree and the SLVT share each waited for a grade sign-off)
   * - sign-off of ``osd_part``, ``--release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - 4,314 s
   * - sign-off of ``gemshorn_eco``, ``--release``
     - SIGNOFF PASS, 31 checks, record 17 of 17
     - 4,759 s

Releases 1.0 and 1.1 against R2
-------------------------------

The grade's work made the partition's rules one template for both builds, which changed the stage inputs of
release 1.0's levels, so R3 is the first rebuild of releases 1.0 and 1.1 since then. We compared R3's sign-off
reports with R2's, figure by figure, and the logs of the own checks line by line:

.. list-table::
   :header-rows: 1

   * - figure
     - ``osd_part``, R2
     - ``osd_part``, R3
     - ``gemshorn_eco``, R2
     - ``gemshorn_eco``, R3
   * - synthesized cells
     - 98,448
     - equal
     - 32,143
     - equal
   * - placed cells
     - 112,864
     - equal
     - 46,310
     - equal
   * - cell area
     - 19,015.64424 um2
     - equal
     - 7,919.856 um2
     - equal
   * - wire length
     - 786,660.359 um
     - equal
     - 453,326.607 um
     - equal
   * - vias
     - 1,216,443
     - equal
     - 525,020
     - equal
   * - setup slack, SS
     - +29.723 ps
     - equal
     - +26.631 ps
     - equal
   * - hold slack, FF
     - +6.603 ps
     - equal
     - +7.562 ps
     - equal
   * - power, workload run
     - 95.03474922 mW
     - equal
     - 423.12776395 mW
     - equal
   * - static drop, worst rail
     - 0.37529% (2.627 mV)
     - equal
     - 1.88114% (13.168 mV)
     - equal
   * - event cycles, BIST cycles
     - 437, 1,300
     - equal
     - 437, 1,300
     - equal
   * - clock skew, port skew
     - 47.788 ps, 20.652 ps
     - equal
     - 135.150 ps, 84.049 ps
     - equal
   * - coverage, lines and branches
     - 100%, 99.398%
     - equal
     - 99.675%, 99.465%
     - equal
   * - mutants caught (control)
     - 93.3% (95.0%)
     - 96.7% (95.0%)
     - 96.7% (85.0%)
     - 100.0% (90.0%)

Of all the figures in the two partition reports, only two differ: the RTL simulation's run time, and the mutant
score. The score moved with the bench, not the design. Run F1 (b4a49cd) added tests that answered survivors of
R2, and gave 96.7% on the same RTL; R3 repeats F1's figure. In the top's reports, too, only the RTL simulation time and the mutant scores differ (R2 96.7% with 85.0% of
the control mutants, R3 100% with 90.0%), and R3 again repeats F1's figures.

The own checks repeat R2's figures line for line, times and paths aside: flat timing (func +13.9 ps at SS, hold
+6.9 ps at FF in every mode but shift, whose hold is +3.9 ps), idle power 5.3%, 1,300 BIST cycles with the
injected fault caught, 72 chains shifted, 102,132 scan flops traced, SLVT share and 4 cycles of bank write
latency. Release 1.0's top, ``gemshorn``, is not signed off by the release, which signs off its ECO'd form; its
DEF equals R2's build byte for byte (below).

Layout checksums
----------------

SHA-256 of each level's final DEF and GDS, as the chains wrote them (``build/signoff_summary/layout_digest*.sha256``).
"Undated" is the GDS with the write dates of its library and structure headers cleared
(``scripts/layout_digest.py``), which is what a rebuild can match; the GDS bytes themselves change with every
stream. Every DEF and undated GDS below equals that of the build folder of R2 (S3's) and of G2 and GT5.

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - final GDS, undated
   * - ``osd_part``
     - ``7a2b8b04ac0629e94f1c57af94607c5e52c2fdc4fc9c9913bc21eb784b8c968f``
     - ``e1b2de207b00a03b51b3f8786ade2a01d2c4ac3c074d7447674b83723c9c44d0``
   * - ``gemshorn`` (release 1.0)
     - ``10b01c78b87304fd58b0fc8f68a64eb7ffc2b9225cc44ee1cb321ccd64e09ec7``
     - ``98d69c70558a0c30a7d9c040b0e71927ceffe7eb9a8979c639f5f98a4233cd1f``
   * - ``gemshorn_eco`` (release 1.1)
     - ``bb10af9382230ccdaac1a62a153e44d9e1892aaed56cc9e181adf40e403cd1c7``
     - ``35e345c115714e89966189d6f78c909153a27959857f23f9a20978f64672a093``
   * - ``osd_part_1125``
     - ``8e76b52f1b57ca4505781cf5f6a565f420c27c39893682dcb03ca5a2d61b2340``
     - ``16ae616127f517e0c5dea69b391628b4fec348e93474a5280421ad2fda8bcc65``
   * - ``gemshorn_1125``
     - ``b1cec4fa93c728c197165053a2e9a6bb9c6a7b1c3d820d8c039e59b5c3e35f72``
     - ``17ef610dd92439465335b45c05e36412109226c7f005ed96b393104871ab78b6``

The GDS bytes of this run were, in the same order, ``439b3247...``, ``e3c8bee5...``, ``514a14f8...``,
``5ac5771a...`` and ``8729010c...``.

Use of the machine
------------------

Sampled every 30 s over the whole run: memory peaked at 27 GB of 47, and the build folders at 18 GB (releases
1.0 and 1.1) and 17 GB (grade), within the 28 and 27 GB that the run asks to have free. The disk kept at least
71 GB free.

What was not run
----------------

- ``make release`` as one command with both chains in one build folder was not run; its two chains ran as
  separate commands from two clones of the same commit, which the script runs in the same way.
- The sign-off of release 1.0's top, ``gemshorn``, is not part of the release, which signs off its ECO'd form;
  its layout is compared by checksum only.
