Closure of the top (P6, T11 to T21)
===================================

T8's whole sign-off failed two checks, and its global route reached detailed routing with 659 overflowed
gcell edges. This record takes each in turn. Runs T11 to T20 are variants of the top on partition P6, each laid
out to GDS or to routing in a folder of its own; T21 is the state that went to sign-off, in run S1.

DRC: M4.W.3 at the top only (P6)
--------------------------------

T8's sign-off reported::

   FAIL  drc          3 of 4 items passed, 7105 s
           fail rule/M4.W.3: 3629 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (323.42, 378.24) in gemshorn

Every marker is a vertical edge 96 nm long at x = 323.128, 323.344 or 323.416 um, repeating every 0.768 um in y.
Probing the top's GDS there found the M4 of ``VIA_via4_5_216_96_2_1_250_58``, 216 x 96 nm, inside ``u_part2``
over a cell bank. The partition's own GDS holds the same via cell with the same geometry, and no cell name is
defined differently in the two streams, so the merge was not at fault. The via is the macro grid's M4-M5 via
on a register file's supply bar, and the bars in the register file's LEF are 96 nm tall, which M4.W.3 forbids.
At the partition's own level sign-off draws each register file, which has no layout, as its LEF pins, so the
bar covers the via and markers on the pins count as the abstract's own. At the top the register files sit
inside the hardened partition, are not drawn, and each via's M4 stands alone. A stock block shows no M4.W.3
because its memories are always drawn at its own level.

The fix is in the partition's layout: after the grid is built, every M4-M5 via over a register file is
replaced by a via with a single cut row (216 x 24 nm) and 72 nm of M4, three widths, which is legal alone and
lies inside the bar, so nothing changes where the bar is drawn. 4,592 vias were replaced.

A first try put a 120 nm M4 pad on each via instead. Over the bars that makes a shape that is not a rectangle,
which the router's rules forbid on M4: 17,700 "Rect Only" and 4,425 "Short" violations (against the macros'
obstruction), so it was not kept. The marker count after the fix is from S1's sign-off below.

Slew on the constant test controls (T11)
----------------------------------------

T8's electrical check reported 43 pins over 320 ps at SS, the worst ``scan_en_buffer_0_460/A`` at 451 ps and
``test_mode_buffer_0_37``'s loads at 400 ps. The slew was not set at the port: the worst pins were driven by
tree buffers that had become ``HB1xp67`` hold cells with 9 to 11 loads over 57 to 84 um of wire. The trees were
built of ``BUFx4`` at scan stitching (660 buffers), and the tree stage's repair, which sizes every cell together
for slack and area, took them down (495 ``BUFx2``, 141 ``BUFx3``, 22 ``HB1xp67`` after the stage). Both nets are
constant in every mode, so the flow's timer never saw their slew. Repair had also re-buffered the leaves into
chains 18 levels deep. T9 (a four-wide tree on strong buffers) and T10 (strong buffers at the ports) were
resized the same way.

The trees are now built whole and kept from repair (``flow/gemshorn/static_tree.tcl``):

- groups of at most 24 loads at the leaves and 8 above, split while their pins span more than 60 um; high in
  the tree, where buffers stand further apart than that, four by count with repeaters on every link longer than
  60 um, and a row of repeaters from the port to the top buffer, the first at the pin
- every buffer and net of the tree is marked don't-touch
- ``scan_en``'s tree is built at scan stitching, ``test_mode``'s after the clock tree, because the tree builder
  moves the clock gates that it reaches; built earlier, leaf nets of up to 428 um were left (T11)

In T19 every buffer of both trees is still a ``BUFx4``, and the worst input pin of either tree has 176 ps of
slew at SS in the router's own extraction, with the port driven as the constraints drive it (T8: 471 ps at the
same pin, where sign-off read 451 ps). Structure after routing (``scripts/static_tree_report.tcl``), T19; a
level is a step away from the port, so the first levels are the repeaters from the port and the last level's
loads are the flops and clock gates:

::

   scan_en level 0: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 1.5 um (longest net 1.5 um)
   scan_en level 1: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 59.2 um (longest net 59.2 um)
   scan_en level 2: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 60.0 um (longest net 60.0 um)
   scan_en level 3: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 59.2 um (longest net 59.2 um)
   scan_en level 4: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 58.4 um (longest net 58.4 um)
   scan_en level 5: 1 nets, loads 4 to 4, 4 buffers BUFx4_ASAP7_75t_R 4, 0 other loads, wire 118.4 um (longest net 118.4 um)
   scan_en level 6: 4 nets, loads 1 to 3, 6 buffers BUFx4_ASAP7_75t_R 6, 0 other loads, wire 244.4 um (longest net 99.9 um)
   scan_en level 7: 6 nets, loads 1 to 8, 21 buffers BUFx4_ASAP7_75t_R 21, 0 other loads, wire 383.5 um (longest net 94.9 um)
   scan_en level 8: 21 nets, loads 1 to 8, 145 buffers BUFx4_ASAP7_75t_R 145, 0 other loads, wire 828.3 um (longest net 65.0 um)
   scan_en level 9: 145 nets, loads 1 to 22, 113 buffers BUFx4_ASAP7_75t_R 113, 2692 other loads, wire 2838.5 um (longest net 89.4 um)
   scan_en level 10: 113 nets, loads 4 to 22, 120 buffers BUFx4_ASAP7_75t_R 120, 2019 other loads, wire 2260.4 um (longest net 79.8 um)
   scan_en level 11: 120 nets, loads 8 to 22, 192 buffers BUFx4_ASAP7_75t_R 192, 2019 other loads, wire 2185.1 um (longest net 47.3 um)
   scan_en level 12: 192 nets, loads 21 to 22, 0 buffers , 4038 other loads, wire 3000.1 um (longest net 38.7 um)
   test_mode level 0: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 1.6 um (longest net 1.6 um)
   test_mode level 1: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 51.5 um (longest net 51.5 um)
   test_mode level 2: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 54.5 um (longest net 54.5 um)
   test_mode level 3: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 54.3 um (longest net 54.3 um)
   test_mode level 4: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 52.1 um (longest net 52.1 um)
   test_mode level 5: 1 nets, loads 1 to 1, 1 buffers BUFx4_ASAP7_75t_R 1, 0 other loads, wire 52.7 um (longest net 52.7 um)
   test_mode level 6: 1 nets, loads 4 to 4, 4 buffers BUFx4_ASAP7_75t_R 4, 0 other loads, wire 99.3 um (longest net 99.3 um)
   test_mode level 7: 4 nets, loads 1 to 4, 7 buffers BUFx4_ASAP7_75t_R 7, 0 other loads, wire 228.3 um (longest net 94.5 um)
   test_mode level 8: 7 nets, loads 1 to 8, 22 buffers BUFx4_ASAP7_75t_R 22, 0 other loads, wire 380.5 um (longest net 83.4 um)
   test_mode level 9: 22 nets, loads 1 to 24, 18 buffers BUFx4_ASAP7_75t_R 18, 384 other loads, wire 1112.3 um (longest net 61.4 um)
   test_mode level 10: 18 nets, loads 3 to 24, 7 buffers BUFx4_ASAP7_75t_R 7, 384 other loads, wire 1062.5 um (longest net 92.0 um)
   test_mode level 11: 7 nets, loads 4 to 8, 33 buffers BUFx4_ASAP7_75t_R 33, 0 other loads, wire 337.7 um (longest net 79.9 um)
   test_mode level 12: 33 nets, loads 12 to 24, 0 buffers , 769 other loads, wire 1600.4 um (longest net 84.2 um)

Scan links and setup (T10 to T12)
---------------------------------

T10's routed setup missed by 109 ps on ``u_regs.tpl_data[0]`` into ``g_port[1].u_port.tpl_data[0]/D``, and
T11's by 128 ps on the scan link ``g_quadrant[3].u_seed_select.held[33]`` into
``g_quadrant[1].u_seed_finder.seed_row[0]/SI``. Both carried eight or nine hold cells (about 1 ns at SS) put in by
the tree stage's repair. In shift at FF the link's capture clock came 161 ps after its launch clock: the
capture register's gate, ``clockgate$_711``, drives a subtree whose root net ran 348 um, from y = 62 to 158 um,
detoured round the congested south row buffers, and its leaf buffer alone took 130 ps. The tree builder
reported 36 ps of skew on its own estimate and 176 ps "by the timer" between the registers.

T12 ordered each chain by clock gate within its strip, so that consecutive flops share a gate. Links between
gates fell from 6,564 to 2,910 and setup came back to +12.9 ps, but the longer links raised the global route's
overflow from 995 to 1,246 edges, so the order was not kept. The detour that made the skew went with the
congestion (next section): T18, with the original order, routed at +28.9 ps.

Global-route overflow (T13 to T21)
----------------------------------

All of T8's overflow lay at the south row buffers, y = 105 to 135 um across the spine's width, on M7 (364
edges), M5 (185) and M3 (103), and the global router said every edge still had free tracks: the overflow is against the
capacity less the 15% adjustment. The two row buffers of a pair stood back to back on the spine's axis, 16.7 um
of the 30 um spine, where M1 to M4 are blocked and their M5 straps took 45% of M5. Counting the global route's
guides across a horizontal line in the spine (T11):

.. list-table::
   :header-rows: 1

   * - y (um)
     - nets crossing
     - M3
     - M5
     - M7
   * - 60
     - 590
     - 581
     - 225
     - 124
   * - 109 (south pair)
     - 993
     - 483
     - 372
     - 433
   * - 122 (south pair)
     - 799
     - 426
     - 301
     - 345
   * - 245 (channel)
     - 832
     - 933
     - 337
     - 207
   * - 370 (north pair)
     - 579
     - 306
     - 182
     - 249

The register port, clocks, resets and the south quadrants' streams enter at the south end, so the south pair
carries half as much traffic again as the north pair, on what the macros leave of the spine.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow before detailed routing
     - routed setup (SS)
     - routed hold (FF)
     - cells
   * - T11
     - static trees, narrowed vias
     - 995
     - -128.4
     - +7.5
     - 46,985
   * - T12
     - T11, chains ordered by clock gate
     - 1,246
     - +12.9
     - +8.4
     - n/a
   * - T13
     - T11, south pair's straps 0.12 um at 1.6 um
     - 715
     - -3.2
     - +6.7
     - 46,237
   * - T14
     - T12 and T13
     - 1,223 (first route)
     - -25.1
     - +8.7
     - 45,204
   * - T15
     - T11, pairs staggered
     - 4
     - +10.4
     - +10.0
     - 45,699
   * - T16
     - T15, test_mode tree after the clock tree
     - 1
     - -5.1
     - +9.9
     - 45,724
   * - T17
     - T16, scan outputs keep the whole cycle in the functional modes
     - 4
     - +11.9
     - +6.6
     - 47,148
   * - T18
     - T17, row buffer pins facing the axis
     - 1
     - +28.9
     - +8.6
     - 45,910
   * - T19
     - T18, row buffer straps at 1.6 um
     - 0
     - +26.2
     - +10.5
     - 45,761
   * - T20
     - T19, scan outputs at 94 ps outside
     - 2
     - +27.8
     - +7.7
     - 44,485
   * - T21
     - T20, soft placement blockage along each row buffer's pin edge
     - 0
     - +19.9
     - +8.1
     - 45,503

Lighter straps alone (T13) left 715 edges. Staggering the pair, the west buffer just below its partition's
middle and the east one just above, so that each band of the spine loses one buffer's width, took the overflow
from 995 to 4 (T15). T16's one miss, -5.1 ps, was ``u_part2/scan_out[14]`` to the port ``scan_out[54]`` in the
functional mode, behind three hold cells that shift puts there; the scan outputs carry no functional data and
now keep the whole cycle outside shift (T17). Turning the buffers so that their pins face the axis, where the
band beside each is free, gave T18 its setup margin and 2,058 hold cells instead of 2,647. The drop at the row
buffers fell from 1.85% (VDD) and 2.01% (VSS) in T8 to 1.30% and 1.50% in T18, in a replay of T8's sign-off
drop analysis on T18's database, so T19 spaces the row buffers' straps at 1.6 um, which cleared the last
overflowed edge over a buffer.

An early sign-off run of T19 (``--only``, not recorded) passed electrical, slack in every mode, ir, lvs and
routing, but CI's early run of the same commit failed sign-off's constraint check: an output budget must be
above zero, and T17's whole cycle for the scan outputs is none. At the partitions' 35% T19's scan outputs
missed by 189 ps, so T20 gives them 94 ps, 10% of the cycle. That change moved placement enough that two
edges overflowed again, in front of the north-west row buffer's pin edge, where its 142 pins leave on M4; T21
puts a soft placement blockage 2 um deep along each buffer's pin edge and routes with none. The drop at the
row buffers in the same replay is 1.43% (VDD) and 1.87% (VSS), and the worst test-control pin has 194 ps of
slew at SS.

The partition's own global route (P6, as P5) still ends with 6 gcell edges one track over the adjusted
capacity, on M4 at x = 11 to 38 um, y = 102 to 113 um, where the cell streams' data runs from the west pin edge
to the cell banks on the east edge; detailed routing clears them with no violation. A placement density of
0.60 in place of 0.65 left 5 edges, and pins on M6 as well as M4 left 10, so neither was kept. The cause is the
width of the bank write buses across the partition, which a layout setting does not change; it is listed as
open in the README.

Sign-off of T21 (S1) and the last fixes (P7)
---------------------------------------------

``make signoff`` of 9769b96 (run S1) gave SIGNOFF PASS for the partition and two misses at the top::

   FAIL  electrical   18 of 19 items passed, 539 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
   FAIL  drc          3 of 4 items passed, 3160 s
           fail rule/M4.W.3: 82 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (21.13, 115.78) in gemshorn

The slew limit now held in every mode, the worst pin ``u_part1/test_mode`` at 190 ps at SS (T8: 451 ps):

.. list-table::
   :header-rows: 1

   * - item
     - T8
     - T21 (S1)
   * - slew, func, SS
     - 43 pins over, worst 451 ps
     - 0 over, worst 190 ps
   * - slew, BIST, SS
     - 43 pins over, worst 451 ps
     - 0 over, worst 190 ps
   * - slew, shift, SS
     - 43 pins over, worst 451 ps
     - 0 over, worst 190 ps
   * - markers of M4.W.3 in the top's stream
     - 3,629
     - 82
   * - other classes beyond a stock block's
     - 0
     - 0

All 82 markers lie at x = 130.45 um inside the partitions (21.1 um in the mirrored west ones, 312 um in the
east ones), on the grid's M4-M5 vias where the macro straps cross the scratch banks' bars next to their pin
edge. There the grid generated vias of another kind (``VIA45_1_3_58_58``, 82 a partition), with three small cuts
and the bar's 96 nm of M4, which the narrowing had passed over. P7 narrows them too, keeping their cuts: a single
212 nm cut was tried first and broke the router's V4 cut classes (81 violations). No via cell of P7's stream has
M4 of an even multiple of the width. The reset port lost its buffer to the repair's buffer removal, which
treats the maximum-delay path as having room; the reset ports' buffers are now kept from repair.

In run S2 (0585162), the top laid out again on P7 with the reset ports' buffers kept (T22) routes at +10.7 ps
of setup and +10.9 ps of hold with no router violation, and ``rst_core_n`` drives a buffer. Its global route
ends with one gcell edge one track over the adjusted capacity (16 against 17), at (166.4, 339.7) um, where the
north-west row buffer's lower edge meets its pin edge on the axis; T21 had none. Carrying the pin-edge
blockages 3 um past each end of the buffers (T23, not kept) left 6 edges and 3.3 ps of hold, so the overflow
at this level follows small changes of placement rather than one place, and T22 is the state signed off, with
its one edge listed as open.

Clock entry
-----------

The top's clock enters at the south end of the 491 um spine. An entry nearer the middle would shorten the trunk
to the north partitions, and was to be tried if the paths across the spine edge needed margin. They did not:
T21 routes at +19.9 ps of setup and +8.1 ps of hold, and the flat timing check of both levels passes (figures
in the README). It was therefore not tried. A pin in the middle would also stand at a channel's outer end,
149 um from the spine, a wire that the chip's driver assumed by the constraints (``BUFx2``) cannot drive within
the slew limit, which is why no pin stands in the channels.

Placed timing before repair
---------------------------

Placed timing is reported with ideal clocks, after legalization and scan stitching, before any repair:

- partition (P6): -50.1 ps from ``g_lane[7].u_lane.m1_template[10]`` to
  ``g_lane[7].u_lane.u_pair.reduced_q[19]``, 14 cells through the lane's first multiplier stage; the tree
  stage's repair sizes it and the partition routes at +21.8 ps
- top: T8's placed report had -71.6 ps; T21's worst placed path is +31.6 ps, from
  ``u_regs.events_in_count[0]`` to ``u_regs.events_in_count[31]``, the 32-bit event counter's carry through 16
  cells, so no top path is beyond 5% before repair any more
