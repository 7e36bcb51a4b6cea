Integration notes
=================

GEMSHORN-OSD is handed over as one hard block, ``gemshorn``, of 333.396 x 491.130 um (run T21). It holds the spine
logic and the four row buffers in a 30 um strip down the middle, and four placed instances of the hardened
partition ``osd_part`` (149.688 x 239.490 um, run P7), two on each side of the spine. The chip places ``gemshorn``
as a macro and never sees the partitions as separate blocks, except for flat timing and flat netlist simulation.
The ports and registers are in the interface note, and the function and test plan in the specification. These
notes give what the chip team needs beyond them.

This is release 2.2, which holds release 1.3 at 941 ps and the 1.125 GHz grade, both built from release 1.3's
sources (section "Changes in release 1.3 and 2.2"). The state of each level and every open item are listed at the
end (section "Known limitations").

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with one functional ECO on the routed top (run record "Release 1.1"):

- ERRORS bits 13:10 flag a seed-list overflow on quadrants 0 to 3, sticky and write-one-to-clear like bits 9:0.
  Software that wrote ones to the whole register to clear it now also clears these bits.
- ID reads 0x05D0_0101 (release 1.0: 0x05D0_0100).

Nothing else changes for the integrator. Ports, pin shapes, pin order, the outline and every cell of release 1.0
keep their places, and the ECO only adds cells in free sites, so the top's LEF is unchanged. The partition and its
views are release 1.0's. The top's GDS, netlist, SPEF and Liberty views are new, since they hold the added cells
and wires. The spine's eight scan chains are one flop longer each (1,346 to 1,347 flops), so the chain description
of the top is new too; the pattern length grows by one shift cycle. Release 1.0 is still built by ``make`` from
the same checkout, and is named by its commit, 09ff5e7.

Changes in release 2.0
----------------------

Release 2.0 adds a second speed grade of the block, in which ``clk_core`` runs at 888 ps (1.125 GHz) so that 16
units serve an endcap. The grade is built from release 1.1's sources, with no RTL change, as the levels
``osd_part_1125`` and ``gemshorn_1125`` (run record "Speed grade 1.125 GHz"). Its ports, registers, reset
behaviour and cycle timing are release 1.1's, and its block keeps the cell name ``gemshorn``, so the chip takes
one grade or the other. Release 1.1 at 941 ps is part of release 2.0 unchanged, rebuilt to the same layout (run
record "Release 2.0").

The grade's clocks and budgets:

- The core period is 888 ps, with 28 ps of setup and 8 ps of hold uncertainty, as at 941 ps. ``clk_reg`` and
  ``clk_scan`` stay at 10 ns.
- The three clocks enter on M4 at the west edge, through the channel between ``u_part0`` and ``u_part1``, in
  place of the south end of the spine. A buffer at each pin drives the channel.
- The I/O budgets of the cell streams (420 ps), the cluster stream (380 ps) and the register port (5 ns) are
  release 1.1's. The budgets that follow the core period scale with it: the scan inputs at 311 ps, the scan
  outputs at 89 ps, and the partition's ports at 35% of 888 ps. The constraints are
  ``constraints/*_1125.*.sdc``.
- Standard cells are RVT and LVT as in release 1.1, with SLVT added on the paths that needed it (1.04% of the
  spine's cells, 0.49% of the partition's). The chip's leakage and timing corners must include the SLVT library.

.. list-table::
   :header-rows: 1

   * - clock
     - pin, west edge, M4
     - mean arrival at the top's registers, SS / TT / FF (release 1.1)
     - partitions: arrival at their ``clk_core`` pins, then mean arrival at their registers from the pin, SS
   * - ``clk_core``
     - y = 245.580 um
     - 501 / 375 / 304 ps (736 / 530 / 410 ps)
     - 206 to 211 ps (release 1.1: 323 to 326 ps), then 280 ps (release 1.1: 393 ps)
   * - ``clk_reg``
     - y = 244.092 um
     - 513 / 375 / 296 ps (740 / 514 / 385 ps)
     -
   * - ``clk_scan``
     - y = 247.068 um
     - 589 / 428 / 337 ps in shift (848 / 594 / 448 ps)
     - through the same pins

The top's arrivals and the partition's from its pin are the sign-off command's means over each level's registers
in the functional mode, the scan clock's in shift (run R4 for the grade, R2 for release 1.1). The arrivals at the
partitions' pins come from the project's clock report (runs R4 and R3). The chip's tree takes
``clk_core`` and ``clk_reg`` as sinks with the insertion delay of the grade's Liberty views, as for release 1.1
(section "Latency").

What stays as in release 1.1:

- Port names, directions and widths, the pin sides of every signal (north and south ends of the spine, within x
  = 152.7 to 180.7 um) but the three clocks, and the outlines: 333.396 x 491.130 um at the top, 149.688 x
  239.490 um for the partition.
- The partition's pins, every one at the same place, on the same layer and in the same order (255 of 255).
- The supply grid on M7 to M9 and the bump feed points. Only the 66 M9 straps, which are also the supply pins, now
  end at the die edge, where release 1.1's overhang it by 9 nm.
- The number of scan chains (eight in the spine, sixteen in each partition), their ports and the test modes. The
  chains are stitched by location in each layout, so the grade has its own chain description.

The top's signal pins are placed by the layout run within those windows, so 412 of the 562 signal pins other
than the clocks stand elsewhere than in release 1.1. The chip takes them from the grade's LEF.

``make grade-handoff`` writes the grade's views to ``build/handoff_1125/gemshorn/`` and
``build/handoff_1125/osd_part/``, under the same file names as release 1.1's (``gemshorn.gds``, ``gemshorn.lef``,
``gemshorn_ss.lib``, ``gemshorn_tt.lib``, ``gemshorn_ff.lib``, ``gemshorn.v``, ``gemshorn.spef``,
``gemshorn.func.sdc``, ``gemshorn.bist.sdc``, ``gemshorn.shift.sdc``, ``gemshorn.scan_chains.txt`` and
``SHA256SUMS``, and the same for ``osd_part``), and checks them as in section "Hand-off views".

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with three repairs in the spine (run record "Release 1.2"). Each changes what is seen
at the ports only in the case that it repairs:

- A register request is taken, and its fields registered, at the first ``clk_reg`` edge that samples it after the
  previous acknowledge, also while the core is in reset. A request held through a core reset is carried out after
  it with the fields of its take edge. Release 1.1 took such a request again after the reset, with whatever
  fields were then on the bus.
- A SEED_THRESHOLD write applies from the end of the row that the seed finders are deciding. Release 1.1 waited
  for a gap in the cell streams, so with back-to-back events the next event could still use the old value.
- ``cellN_ready`` is low from the second ``clk_core`` edge after ``rst_core_n`` falls. Release 1.1 could still
  show ready there and drop the beat taken.

The ID still reads 0x05D0_0101. Release 1.1's sources and release 1.2's patch are applied to a copy of the sources,
and the top is laid out afresh as the level ``gemshorn_12``, around release 1.0's partition and with release
1.0's top scripts, outline, grid, bump feed points and constraints. The partition and its views are release
1.0's. The top's pins are placed by the layout run within the same windows, so every view of the top is new,
the LEF included, and so is its chain description (eight spine chains of 1,346 to 1,347 flops). Release 1.1's
ECO stage and patch stay in the tree but are no longer built; they run at commit 07f3738, and releases 1.0 and
1.1 are named by their commits, 09ff5e7 and 1b49910.

Changes in release 2.1
----------------------

Release 2.1 holds release 1.2 and the 1.125 GHz grade laid out again from release 1.2's sources. The grade's
partition ``osd_part_1125`` is unchanged, byte for byte, since the repairs touch the spine alone; its top
``gemshorn_1125`` is laid out anew with the grade's scripts and settings, so its views and pin positions are new.
The stuck-at test patterns of section "Test patterns" were made for release 2.0's netlists (runs D5, D6) and do
not fit release 2.1's tops. Release 2.1's own patterns were not finished (run D11).

Changes in release 1.3 and 2.2
------------------------------

Release 1.3 is release 1.2 with one repair in the partition's slot planner (run record "Release 2.2"). The planner
now ranks a tile's cells by falling pair count and deals each group of eight heaviest first to the least-loaded
lanes, on loads that include the group dealt before (specification, "Slot planner" and "Cycle budget"). Release
1.2 dealt the cells in position order, and dense pile-ups of eight seeds could then take up to 505 cycles an
event, more than either grade's period. Release 1.3 keeps up with every sequence of the rate measurement at 477
and 449 cycles (specification, "Sustained rate"). Nothing else changes at the ports or in the registers, and the
ID still reads 0x05D0_0101.

Release 1.3's partition is laid out at 941 ps as the level ``osd_part_13``, with release 1.0's outline, pins,
constraints and scripts, and its top as ``gemshorn_13``, with release 1.2's top scripts, settings, grid, bump feed
points and delay-cell list. Release 2.2 holds release 1.3 and the 1.125 GHz grade, whose levels ``osd_part_1125``
and ``gemshorn_1125`` are laid out from release 1.3's sources with the grade's own scripts and settings. Every
level is laid out again, so its GDS, netlist, SPEF, Liberty views and chain description are new. The partitions
keep their outlines and pin orders, and the tops' pins are placed by the layout run within the same windows.
Release 1.2's levels (``osd_part``, ``gemshorn_12``) and release 2.1's layouts of the grade are no longer built.
Their scripts stay in the tree and run at commit 544a01c.

Hand-off views
--------------

``make gemshorn_13-handoff`` (release 1.3) and ``make grade-handoff`` (the grade) write one folder a level under
``build/handoff_13`` and ``build/handoff_1125``, from the level's final database, and check every view before it
finishes. The partition's views are needed only for flat timing and flat simulation.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how built
     - checked against
   * - GDS
     - ``gemshorn.gds``, ``osd_part.gds``
     - the layout's own stream of the final database; at the top the partitions' streams are merged in and the
       register files stay empty cells
     - the LEF: its size equals the GDS outline, and every LEF pin has a matching shape and label
   * - LEF
     - ``gemshorn.lef``, ``osd_part.lef``
     - written with the slow-corner Liberty view
     - the GDS as above; pin names and directions against the netlist's ports
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one session a corner, from the final database and the hand-off SPEF, with the functional constraints
       without ``set_driving_cell``; the top reads the partition's view of the same corner
     - flat timing of the hand-off netlist and SPEF at that corner, every port and arc, within 1 ps on setup and
       hold arcs and 5 ps on clock-to-output arcs
   * - routed netlist
     - ``gemshorn.v``, ``osd_part.v``
     - written from the final database; the top holds the partitions and register files as instances
     - linked in the flat timing and constraint sessions with no missing cell; ports equal the Liberty and LEF pins
   * - parasitics
     - ``gemshorn.spef``, ``osd_part.spef``
     - the routed stage's extraction, from which the top also wrote its copies of the partition's views
     - every driver with a load is annotated on the hand-off netlist, and the constraint check reproduces the
       layout's slack from it
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.bist.sdc``, ``LEVEL.shift.sdc``
     - written after reading each mode's constraints on the final database, clock tree built, slow corner, with
       the port budgets referred to their registers and nothing sourced from outside
     - read again on the hand-off netlist and SPEF: the same worst slack, slack sum and endpoint count in every
       path group as the layout's own session
   * - scan chain description
     - ``gemshorn.scan_chains.txt``, ``osd_part.scan_chains.txt``
     - traced by connectivity in the final database; the partition's chains appear under each instance at the top
     - the netlist trace of the scan shift check, chain by chain and flop by flop
   * - checksums
     - ``SHA256SUMS``
     - of every view above
     -

Notes on the views:

- The shift and BIST modes are not in the Liberty views; their constraints are in the SDC files.
- The clock-to-output arcs of a view carry no derate. The level above applies its own cell derate (0.95 early,
  1.05 late) to them; the setup and hold arcs already include it.
- An output pin's capacitance in a view stands for the wire inside the block, and the timer adds it to the load
  outside.
- The reset pins of the top are bounded by ``set_max_delay`` with ``-ignore_clock_latency`` in the constraints,
  which a Liberty model cannot hold; their arcs in the view are clocked setup arcs and are not compared.
- The views of ``clk_core`` and ``clk_reg`` carry the trees' insertion delay as minimum and maximum clock tree
  paths (section "Clocks").
- The kit's extraction has one RC corner, so one SPEF per level serves SS, TT and FF.
- The register files have no layout in the kit, so their cells in the GDS are empty.

Pin map
-------

Over a partition the top has only M7 for signals, which runs north to south, so every signal pin stands on the
north or south end of the spine, within x = 152.7 to 180.7 um. The east and west edges carry none. Each
interface keeps to the end nearest the logic behind it, and each partition's scan ports follow the partition.
Pins are M3 shapes of 0.018 x 0.037 um or M5 shapes of 0.024 x 0.084 um on the die edge. The table below is
generated by ``scripts/pin_map.py`` from the routed top's DEF and included as it stands.

.. include:: pin_map.inc

The pin positions are chosen by the layout run and move from one run to the next. The chip team should take them
from the LEF of the run it receives and rerun the script on that run's DEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin (south end, T21)
     - inside the block
     - modes
   * - ``clk_core``
     - 941 ps
     - M3, x = 167.337 um
     - clock mux, root tree down the spine, four root clock gates for the partition branches
     - func, bist
   * - ``clk_reg``
     - 10 ns
     - M5, x = 167.340 um
     - clock mux, small tree, root buffers that bring its mean latency to that of the register block's core side
     - func, bist
   * - ``clk_scan``
     - 10 ns
     - M5, x = 167.532 um
     - port buffer, then both clock muxes while ``test_mode`` is 1
     - shift

All three clocks enter together at the south end of the 491 um spine. ``clk_core`` (M3) and ``clk_reg`` (M5)
stand within 3 nm of each other in x, so the chip's routes to them should be shielded.

Latency
~~~~~~~

The top's tree carries the clock from the south pins up the spine to the spine's registers and to the four
partition clock pins. Each partition adds its own tree, about 415 to 440 ps at SS in its timing views (the
specification, section "Clocking and modes"), so the top's tree builder takes that figure as the insertion delay
of each partition pin and starts the partition branches early. The port registers on both sides of the spine
edge are then clocked close together, and flat timing of both levels checks the paths across the edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - latency at the top's clock pins: mean arrival of ``clk_core`` at its registers, func, SS / TT / FF
     - 736 / 530 / 410 ps
     - S2 sign-off (T22)
   * - mean arrival of ``clk_reg`` at its registers, func, SS / TT / FF
     - 740 / 514 / 385 ps
     - S2 sign-off (T22)
   * - mean arrival of ``clk_scan`` at the registers, shift, SS / TT / FF
     - 848 / 594 / 448 ps
     - S2 sign-off (T22)
   * - clock skew and port skew reported by sign-off, SS
     - 135 ps, 84 ps
     - S2 sign-off (T22)
   * - arrival at the partitions' ``clk_core`` pins, SS
     - about 340 ps
     - T21, the router's extraction
   * - partition, from its ``clk_core`` pin, mean latency and skew at SS
     - 393 ps, 48 ps
     - S2 sign-off (P7)
   * - flat timing across the partition ports, setup at SS, hold at FF
     - +96.8 ps, +25.4 ps
     - S2 check (flat timing)

The table gives release 1.0's figures. Release 1.3's top brings ``clk_core`` to its registers at 687 ps mean at
SS, with 53 ps of skew (run R13-C1), and the grade's at 544 ps, with 67 ps (run R22-C1). The hand-off Liberty
views of each grade carry that grade's own insertion delays, and those are the figures to balance against.

The clock latency that sign-off reports (848 ps) is the largest of these, that of ``clk_scan`` in shift, which
passes the scan clock's port buffer and the mux. The functional ``clk_core`` reaches the spine's registers about
736 ps after its pin at SS. The partitions' pins are reached at about 340 ps, and their own trees bring their
registers to the spine's time (the specification, section "Clocking and modes", derives these from the floorplan).

Every port budget below is counted from the mean clock arrival at the block's registers, not from the clock pin.
The chip must therefore clock its own registers on these interfaces at that instant. In practice the chip's clock
tree takes ``clk_core`` and ``clk_reg`` of ``gemshorn`` as sinks with the insertion delay of the Liberty view's
clock tree paths, at each corner, and balances the rest of its tree against them. A chip that balances to the
pins instead takes about 736 ps (SS) from every output path, which then fails setup, and every input fails hold by
about as much.

Asynchronous relations
~~~~~~~~~~~~~~~~~~~~~~

``clk_core``, ``clk_reg`` and ``clk_scan`` are asynchronous to each other, and the chip must not time paths between
them. The only crossings are inside the block: the register handshake's toggles, its access fields and read data,
and each reset into the other domain. They are bounded to one core period without the trees' latency and are
closed in the block's own constraints.

Outside the resets the handshake works at any ratio of the two clocks; across a reset it needs a ``clk_reg``
period of at least four ``clk_core`` periods (3.764 ns). The block is timed with ``clk_reg`` at 10 ns, and a faster
register clock needs the block retimed.

``clk_scan`` is parked low outside test, and ``clk_core`` and ``clk_reg`` are parked low while the chains shift.

Port budgets
------------

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF in every mode. Every data port is a register
behind a buffer, and no path crosses the block combinationally. The figures are the constraints', and the sign-off
configuration holds the same values. The clock uncertainty is 28 ps for setup and 8 ps for hold on every clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input delay, max / min
     - output delay, max / min
   * - ``cellN_data``, ``cellN_valid``, ``cellN_last`` in, ``cellN_ready`` out
     - ``clk_core``
     - func, bist
     - 420 / 0 ps
     - 420 / 0 ps
   * - ``clus_ready`` in, ``clus_data``, ``clus_valid``, ``clus_last`` out
     - ``clk_core``
     - func, bist
     - 380 / 0 ps
     - 380 / 0 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - func, bist
     - 5 / 0 ns
     - 5 / 0 ns
   * - ``scan_in[7]``
     - ``clk_reg``
     - func, bist
     - 329 / 0 ps
     -
   * - other ``scan_in``
     - ``clk_core``
     - func, bist
     - 329 / 0 ps
     -
   * - every ``scan_out``
     - ``clk_core``
     - func, bist
     -
     - 94 / 0 ps (10% of the cycle: the outputs carry no functional data, and shift's hold cells sit on them)
   * - ``rst_core_n``, ``rst_reg_n``
     - ``clk_core``, ``clk_reg``
     - func, bist
     - 0 ps, at most 941 ps from the pin, hold not checked
     -
   * - ``test_mode``, ``scan_en``
     - static
     - func, bist, shift
     - case analysis, not timed
     -
   * - every other port
     - ``clk_scan``
     - shift
     - 3 / 0 ns
     - 3 / 0 ns

The scan ports are timed on the core clock in the functional modes because the chains' end flops are functional
registers. ``scan_in[7]`` feeds the register port's flops at the head of chain 7 and is timed on their clock. In
shift the reset pins are bounded to one scan period and are held inactive by the tester.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, then
registered once more and distributed as a synchronous reset. The partitions' ``rst_n`` comes from the spine, and
the partition clock gates are held open during the core reset and for 16 cycles after it, so each partition
samples its reset. Both clocks must run while either reset is asserted. Outside the resets either clock may be
stopped low; a transfer in flight waits for it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - what it alone clears
     - what the other side sees
   * - ``rst_core_n``
     - 40 ns, at least 4 ``clk_reg`` and 16 ``clk_core`` cycles
     - every core register: events, credits, row state, registers, counters, templates, BIST state and fail flags,
       the partitions
     - The register side stops acknowledging until core ready returns. An access already carried out may still be
       acknowledged up to three ``clk_reg`` cycles into the reset. A request held through the reset is carried out
       once after it.
   * - ``rst_reg_n``
     - 40 ns, at least 4 ``clk_reg`` cycles
     - the register-port side of the handshake
     - A request the core had not taken is dropped. One it had taken completes once and its acknowledge is lost.
       The core's registers, events and BIST keep running.

The start-up sequence is:

#. Hold ``test_mode`` and ``scan_en`` at 0 and ``clk_scan`` low, and run ``clk_core`` and ``clk_reg``.
#. Assert both resets for at least 40 ns. The host keeps ``reg_req`` low during the register-port reset.
#. Release the resets. ``cellN_ready`` rises no earlier than 16 ``clk_core`` cycles after the core reset's release,
   and the register port acknowledges nothing until then. A request raised in the third ``clk_reg`` cycle after
   the register reset's release or later is taken.
#. Write the templates (0x040 to 0x06F) and SEED_THRESHOLD while the block is idle. The core reset clears the
   templates, so they are written again after every core reset.
#. Run the memory test if wanted (section "Memory test"), then offer events.

A core reset too short for ``clk_reg`` to sample leaves the handshake waiting until the next register reset, which
the minimum lengths exclude. Both resets together act as a register reset with the host's request dropped, and the
read data clears as well.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - grid
   * - top ``gemshorn``
     - VDD and VSS each as 33 M9 straps, 2 um wide over the whole die height, 10 um apart, VSS 5 um west of VDD
       (table in section "Pin map")
     - M1/M2 rails and an M5/M6 mesh in the spine, M7 straps of 0.544 um at 10.8 um over the whole die down to
       the partitions' M6, an M8/M9 mesh of 2 um at 10 um, M5 straps of 0.216 um at 1.6 um over the row buffers
   * - partition ``osd_part``
     - VDD and VSS on M6, 135 pin shapes each
     - M1/M2 rails, M5 straps of 0.12 um at 2.7 um, M6 straps of 0.288 um at 5.4 um, M5 straps of 0.216 um at
       0.8 um over the register files

The chip connects to the top's M9 straps only. The partitions are fed through the top's M7 straps.

Bumps
~~~~~

The top's drop analysis assumes a bump array on its own M9 straps. The layout's power grid stage writes the feed
points, and the sign-off configuration takes a committed copy of them (the top's power sources), which CI compares
with the grid.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns, x (um)
     - rows, y (um)
   * - VDD
     - 117, 9 columns of 13
     - 19 to 299 at 40, and 329
     - 8.0 to 483.1 at 39.59
   * - VSS
     - 108, 9 columns of 12
     - 34 to 314 at 40, and 324
     - 27.8 to 463.3 at 39.59

Each rail's bumps are at most 40 um apart in both directions, and the other rail's bumps sit between them. A bump
stands for a 16 um pad on one M9 strap, and sign-off feeds it at 9 points 2 um apart along the strap (1,053 points
for VDD, 972 for VSS). The chip's bumps or its own grid must feed each rail at these points or more densely, or
the top's drop figure does not hold.

The workload draws 423.1 mW at TT (S2 sign-off, the register files and partitions included, an estimate), about
0.6 A at 0.7 V. The standard cells draw 158.22 mW in the workload and only 8.36 mW idle (S2 check, over a
shorter window than sign-off's), since the root clock gates stop a partition's clock when it has no work.

IR budget
~~~~~~~~~

The static drop budget is 3% of the supply per rail, shared as 0.5% inside a partition and 2.5% from the bumps to
the partition pins and the spine's cells. The worst points of the two levels lie in different places (the scratch
banks in the partition, the row buffers in the spine), so the sum bounds the drop at any cell.

.. list-table::
   :header-rows: 1

   * - rail
     - partition, S2 sign-off
     - top, S2 sign-off
     - sum
     - budget
   * - VDD
     - 0.33%
     - 1.60%
     - 1.93%
     - 3%
   * - VSS
     - 0.38%
     - 1.88%
     - 2.26%
     - 3%

The analysis is static and takes each register file's workload power (Liberty internal power plus 3 mW per
128x64 bank, 2 mW per 64x64 row buffer and 1.5 mW per 32x46 scratch bank) from one point of its supply bars.

Memory test
-----------

The BIST controller runs March C- on all 52 register files at once. The host starts it and reads its result over
the register port.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits used
   * - 0x002
     - STATUS
     - 0 core ready, 1 BIST pending, 2 BIST active, 3 BIST done, 4 BIST pass, 5 idle
   * - 0x003
     - ERRORS
     - 9 BIST start refused (write 1 to clear)
   * - 0x004
     - BIST_CONTROL
     - 0 start (write 1, reads 0), 13:8 index of the macro to inject, 15 inject enable
   * - 0x005
     - BIST_CYCLES
     - core cycles from the run's begin to done
   * - 0x006
     - BIST_FAIL_LO
     - fail flags of macros 0 to 31
   * - 0x007
     - BIST_FAIL_HI
     - 19:0, fail flags of macros 32 to 51

The procedure:

#. Read STATUS until bit 0 (core ready) is 1.
#. Write BIST_CONTROL = 0x0000_0001. To test the test, set bit 15 and the macro index in bits 13:8 in the same
   write (0x0000_8501 corrupts bit 0 of macro 5's BIST write data), and that macro's flag must rise. A start while
   a run is pending or active is ignored and sets ERRORS bit 9.
#. The run is pending (STATUS bit 1) while the block drains. Each stream takes beats up to the end of the newest
   event any stream had begun when the start was written, then holds ``cellN_ready`` low. The run begins when every
   credit is back and the cluster stream has sent that event. The chip must therefore finish every begun event on
   all four streams and keep taking clusters, or the run never begins.
#. STATUS bit 2 is 1 during the run, and the fail flags read 0.
#. Read STATUS until bit 3 (done) is 1. Bit 4 (pass) is done with every fail flag clear.
#. Read BIST_CYCLES, BIST_FAIL_LO and BIST_FAIL_HI.
#. The event state restarts empty, and the streams reopen with beat 0 of a new event. Done is cleared by the next
   start.

A run takes 4 lead-in cycles, 1,280 March cycles and 16 drain cycles, so BIST_CYCLES reads 1,300 (limit 1,999),
1.22 us at 941 ps. The cell streams stay closed for a fixed time around it: every ``cellN_ready`` rises 1,305
core cycles after the last cluster beat before the run, or 1,306 after the last fall of any ``cellN_ready``,
whichever is later (interface note, "Register port"). A start written while the block is idle therefore costs
the trigger 1,306 core cycles, or 1.23 us, of input. The sign-off bench and the BIST run on the routed netlists (S2) both read
1,300, and the latter caught the injected fault.

.. list-table::
   :header-rows: 1

   * - macro index
     - register file
     - instance
   * - 0 to 3
     - row buffer of quadrant 0 to 3, ``fakeregfile_64x64``
     - ``g_quadrant[q].u_row_buffer``
   * - 4 + 12q + b, b = 0 to 3
     - cell bank b of partition q, ``fakeregfile_128x64``
     - ``u_partq.u_cells.g_bank[b]``
   * - 4 + 12q + b, b = 4 to 11
     - scratch bank b - 4 of partition q, ``fakeregfile_32x46``
     - ``u_partq.g_lane[b-4].u_lane.u_scratch``

So BIST_FAIL_LO holds the row buffers (bits 0 to 3), partitions 0 and 1 (bits 4 to 27) and partition 2's cell
banks (bits 28 to 31), and BIST_FAIL_HI partition 2's scratch banks (bits 0 to 7) and partition 3 (bits 8 to 19).

Scan
----

Every flop of both levels except the reset synchronizers is a mux-D scan flop (ASAP7 ``SDFH``), stitched by
location after placement into 72 chains. Chains 0 to 7 are the spine's and run from ``scan_in`` at the south end to
``scan_out`` at the north end. Chains 8 + 16q to 23 + 16q pass straight through the top's ports to chains 0 to 15
of partition q.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - inversion, scan_in to scan_out
     - lockup latches
   * - 0 to 4 (spine)
     - 1,347
     - inverted
     - none
   * - 5 and 6 (spine)
     - 1,346
     - none
     - none
   * - 7 (spine)
     - 1,346
     - none
     - ``scan_lockup_7``
   * - 8 + 16q to 23 + 16q (partition q, its chains 0 to 15)
     - 1,426
     - none
     - none

The figures are those traced by the scan check on the routed netlists of release 1.3 (R13-C1 check) and of the
grade (R22-C1 check), 102,037 scan flops in each.
``SDFH`` has only a QN output, so each flop inverts the bit it passes on, and a chain with an odd number of flops
inverts as a whole. A pattern must hold the inverted value at every other flop. Chain 7 begins with the register
port's flops on the ``clk_reg`` tree and passes to the ``clk_core`` tree through the lockup latch ``scan_lockup_7``
(a ``DLLx1``), which is transparent while the launching clock is low. No chain ends on a synchronizer's first stage.

The chain description for pattern generation is ``LEVEL.scan_chains.txt`` in the hand-off folders. It is traced
by connectivity in the final database by ``scripts/scan_chains.tcl`` and checked flop by flop against the scan
check's netlist trace. For each chain it gives the ``scan_in`` and ``scan_out`` ports, the shift clock, the length,
the clock domains in order, the lockup latch, and every element from scan-in to scan-out with its cell, clock
domain, edge and polarity; the partition's chains appear under each instance at the top.

Test protocol:

#. Set ``test_mode`` to 1 and keep it static. Both clock muxes then pass ``clk_scan``, every clock gate's test
   enable is on, and the reset synchronizers are bypassed, so the reset pins act directly.
#. Park ``clk_core`` and ``clk_reg`` low and hold ``rst_core_n`` and ``rst_reg_n`` at 1 while shifting.
#. Set ``scan_en`` to 1 with ``clk_scan`` low, wait one period, and shift with ``clk_scan`` at 10 ns. A load takes
   1,426 edges, the longest chain.
#. Set ``scan_en`` to 0 with ``clk_scan`` low, apply the pattern's inputs and strobe the outputs in that period, and
   give one capture edge in the next, then shift out while the next pattern shifts in.

``scan_en`` and ``test_mode`` are case-analysis constants in every mode, so their changes are not timed. The
tester must change them with ``clk_scan`` low and leave a whole scan period before the next edge.

Test patterns
-------------

The patterns test stuck-at faults on every pin of every standard cell of the block, the spine and the four
partition instances, through the top's ports (specification, section "Scan test"). They are made by the project's
generator from the hand-off netlists and chain description of each configuration, and ship in STIL (IEEE 1450)
with the fault list and a coverage report. Release 2.2 has no patterns yet: ``make gemshorn_13-patterns`` and
``make grade-patterns`` write them, and neither has run. The figures below are release 2.0's (runs D5 and D6).

.. list-table::
   :header-rows: 1

   * - file, in ``build/handoff_13/patterns`` (release 1.3) and ``build/handoff_1125/patterns`` (grade)
     - contents
   * - ``gemshorn.stil``
     - signals and groups, the waveform table, the 72 chains with their lengths, inversions and cells, the
       ``load_unload`` and ``capture`` procedures, the ``test_setup`` macro, the chain test and every pattern
   * - ``gemshorn.faults.txt``
     - one line a fault: stuck value, class and cause, the pattern that detects it (``-1`` for none or for the
       chain test) and the pin, such as ``u_part2/clockgate$_17/SE``
   * - ``gemshorn.coverage.rst``
     - faults and coverage by class for the spine, the partitions and the whole block, and the faults not
       detected by cause
   * - ``SHA256SUMS``
     - checksums of the three

Tester timing, the same in every cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - waveform in the 10 ns period
   * - every input but ``clk_scan``
     - applied at 0 ns
   * - every output
     - strobed at 5 ns
   * - ``clk_scan``
     - low, with a pulse from 7 to 9 ns in the cycles that shift or capture

A load applies 0 to every functional input but the resets, which are 1. A chain shorter than the longest takes its
padding bits first. The capture's first cycle applies the pattern's values to the functional inputs, the resets
among them, and 0 to ``scan_in``, and strobes the outputs; the second repeats them and pulses ``clk_scan``. Every
capture bit and output whose value can depend on a register file's output, the lockup latch or a reset
synchronizer flop is masked (``X`` in the STIL), since those are unknown in capture. The register files are tested
by the BIST.

.. list-table::
   :header-rows: 1

   * - configuration
     - patterns
     - test time at 100 MHz
     - test coverage
     - fault coverage
   * - release 1.1
     - 1,493
     - 21.4 ms
     - 97.979%
     - 91.647%
   * - 1.125 GHz grade
     - 1,470
     - 21.1 ms
     - 97.983%
     - 91.857%

Coverage counts collapsed faults over the whole block (run record "Scan test patterns", runs D5 and
D6). Transition and other at-speed faults are not tested, since the capture runs on ``clk_scan`` at
10 ns.

Estimates from the register-file models
---------------------------------------

The register files (``fakeregfile_64x64``, ``fakeregfile_128x64``, ``fakeregfile_32x46``) have abstract views only.
Every figure that rests on them is an estimate:

- macro access and setup arcs, from a typical-only view timed with twice the common derate (10%) at every corner,
  and so every path into or out of a macro, such as the scratch loop's (218 ps of access plus the derate)
- the macros' hold requirement, which the hold buffers between pin registers and macro pins are sized for
- the macros' sizes and pin positions, and so both outlines
- all power, 420.4 mW at TT in the workload (release 1.3, R13-S3 sign-off), the register files' 304.1 mW in the
  workload and 29.6 mW idle (R13-C1 check), 72.6 of the partition's 94.3 mW (R13-S1 sign-off)
- the static drop of both levels, whose worst points are at the macros
- the read-during-write behaviour of the scratch loop and the BIST results on the netlists, which use the
  project's own simulation models of the macros
- DRC and LVS of the streams, in which the macros are empty cells

Known limitations
-----------------

Both levels of release 1.0 gave SIGNOFF PASS in run S2 (0585162), and again under the release bars in run R1
(4357ee0), which rebuilt the same layouts and repeated every figure. Release 1.3's partition and top gave SIGNOFF
PASS in runs R13-S1 and R13-S3, and the delivered scripts rebuild those layouts byte for byte (run R22-L1). The
grade's two levels, laid out from release 1.3's sources, gave SIGNOFF PASS in runs R22-S2 and R22-S3 (run record
"Release 2.2"). These four are whole runs that record their figures; release 2.2 has not run under the release
bars. The pending list (``tb/pending``) is empty.

Global routing ends with a few gcell edges one track over the adjusted capacity (release 1.3's partition 3, its top
1, the grade's partition 1), which detailed routing clears with no violation (run record "Closure of the top").

Further limits that the integrator should know:

- The sustained rate of one event every 477 cycles (449 in the grade) is measured in RTL simulation on 54 event
  sequences, dense pile-ups found by a search among them, and every event of them is taken within a cycle of its
  offer (run R22-E1). The search is not exhaustive and the planner's bound on the busiest lane does not by itself
  prove the rate, so no figure holds for every event mix (specification, "Sustained rate"). Events that arrive
  faster than the block takes them wait at the streams' ready flow control, so nothing is lost.
- The constraints take their budgets' reference pin from the sign-off command's SDC helper (``at_mean_arrival``),
  which they source from the installation of that command. A chip team without it must replace the reference with
  a register clock pin of its own choice near the mean arrival.
- The top's M9 supply pins overhang the die by 9 nm at the north and south ends in the routed DEF (run T21).
  Release 1.3 keeps release 1.0's grid, and with it the overhang and the bump feed points. The grade's grid option
  ends them at the die edge (run R12-G2).
- The delay cells that mend the flat hold of some port paths go on a list of register pins found from one layout
  (``flow/gemshorn_12/hold_delay_pins.txt`` for release 1.3, ``flow/gemshorn_1125/hold_delay_pins.txt`` for the
  grade). Flat hold keeps small margins: +3.2 ps at FF in release 1.3 (run R13-C1) and +6.4 ps at FF in the
  grade (run R22-C1).
- Pin positions are not frozen (section "Pin map").
- Sign-off runs the DRC deck on a sample of windows, 72 of the partition's 360 and 340 of the top's 1,700,
  and ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins without extracting devices.
- The drop analysis is static. Neither the dynamic drop, for example when the partition clock gates open, nor
  current density is judged by sign-off or by any check of ours.
- Release 2.2 has no stuck-at patterns (section "Test patterns"). Those of release 2.0 covered 97.979% (release
  1.1) and 97.983% (grade) of the testable faults, short of the 98% aimed at, mostly because every clock gate is
  open in capture, so its enable logic is never observed (run record "Scan test patterns"). They test no
  transition or other at-speed fault. The constraints have no capture mode (shift holds ``scan_en`` at 1), so the
  capture cycle's timing is not checked, and the lockup-latch rule is counted, not checked.
- The ID register reads 0x05D0_0101 in releases 1.1, 1.2 and 1.3, so software cannot tell them apart by it.
- The Liberty views hold the functional mode only. Shift and BIST at the chip level are timed flat, with the
  block's netlists, SPEF and constraints.
