Release 2.0: releases 1.0, 1.1 and the 1.125 GHz grade from clean clones (R3, R4)
================================================================================

Release 2.0 holds the 1.125 GHz grade beside releases 1.0 and 1.1. Until this run no one commit had rebuilt all
four signed-off levels from a clean clone and passed. Runs R3 and R4 are the two chains of ``make release`` on
commit 9f93d59, each from a clean clone with an empty build folder, started together in one session. R3
(``make release-1.1``) rebuilt release 1.0's partition and top, applied the release 1.1 ECO, built and checked
the hand-off views, ran the release's own checks and signed off ``osd_part`` and ``gemshorn_eco`` under the
release bars. R4 (``make release-grade``) did the same for ``osd_part_1125`` and ``gemshorn_1125``.

R4 passed every step. R3 had not ended when this record was written.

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

R3, ``make release-1.1``, had passed its layouts, checksums, hand-off views, floorplan and routed checks and
its own checks, and was in its sign-offs, when this record was written.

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

Sampled every 30 s over both chains until R4 ended: memory peaked at 25 GB of 47, during the grade's partition
sign-off, and the build folders at 11 GB (releases 1.0 and 1.1, before its sign-offs) and 17 GB (grade), within
the 28 and 27 GB that the run asks to have free. The disk kept at least 77 GB free.

What was not run
----------------

- ``make release`` as one command with both chains in one build folder was not run; its two chains ran as
  separate commands from two clones of the same commit, which the script runs in the same way.
- The sign-off of release 1.0's top, ``gemshorn``, is not part of the release, which signs off its ECO'd form;
  its layout is compared by checksum only.
