Release 1.1: functional ECO on release 1.0's routed top (E1, S3, R2)
====================================================================

Release 1.1 adds the seed-list overflow flags (ERRORS bits 13:10) and reads 0x05D0_0101 as its ID (interface
note, register map). Release 1.0's sources, constraints and layout scripts are unchanged and still build its
databases. The change is a source patch, ``eco/release-1.1.patch``, applied to a copy of the sources, and an ECO
stage on release 1.0's routed top. The partition is not touched, and the top keeps release 1.0's views of it.

E1 was the first whole pass of the ECO stage, on release 1.0 rebuilt in the working build folder (commits
da8561e and 6a5bc2d give the same layout). S3 is ``make signoff`` of 6a5bc2d from a clean clone with an empty
build folder, which rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for the partition and the ECO'd
top, with every own check passing (``signoff: 20 passed, 0 failed``, 172 minutes). The rebuilt release 1.0 top
and the ECO'd top of S3 have the same DEF and netlist, byte for byte, as those of E1. R2 is ``make release`` of f8979c3, which
holds S3's recorded figures, in S3's build folder: it made the patched copy and its synthesis again, found
release 1.0's layouts and the ECO stage up to date, passed every own check again and gave SIGNOFF PASS for both
levels under the release bars, with every main figure within the record's bounds (``signoff: 20 passed, 0
failed``, 163 minutes).

What the patch changes
----------------------

- ``spine_seed_select``: a registered ``overflow`` flag, high for one cycle when a held seed meets a full list or
  a held pair meets a list of seven. It is registered beside the list, because the error register stands at the
  far end of the spine.
- ``spine_regs``: ERRORS grows to 14 bits, bits 13:10 set from the four flags with the write-one-to-clear and
  reset rules of bits 9:0; the ID constant becomes 0x05D0_0101.
- Reference model and cases: the overflow bits of every case, a per-event overflow file, and a new case
  ``overflow`` (one quadrant over eight seeds, every quadrant over eight, exactly eight everywhere, and an event
  with 256 seeds a quadrant). Two existing cases now expect overflow bits: ``borders`` (0x1800) and ``mixed``
  (0x3C00).
- Top bench: the ``overflow`` run (twelve runs in all) and a ``+cases`` plusarg, since the patched copy runs from
  another folder. Unit bench of the register block: the set and clear priority in the same cycle, checked
  exactly, with a broken copy in which the clear wins. BIST flags bench: the new ID.

How the cell changes were derived
---------------------------------

The patched RTL is synthesized with release 1.0's script and settings. ``flow/gemshorn_eco/derive.py`` then reads
both synthesized netlists and finds the endpoints whose function changed. A first version compared the cones by
structure, and flagged 4,585 endpoints, because synthesis maps the unchanged logic differently from one run to
the next. It now simulates both netlists on 512 random patterns driven from the registers, macros, partitions
and input ports, which keep their names, and compares each endpoint's value. Inferred clock gates are numbered by
synthesis, and the two runs put the gate of one counter on the other (``events_out_count`` against
``events_in_count``), which flagged 6 gates and 16 counter bits. A register's next state is therefore compared
with its gate enables folded in, and such a gate is no endpoint of its own. The result is 13 changed endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - change
   * - ``g_quadrant[0..3].u_seed_select.overflow``
     - new registers
   * - ``u_regs.errors[10..13]``
     - new registers
   * - ``u_regs.response_data[0]``
     - read data of the ID (bit 0 of the revision)
   * - ``u_regs.response_data[10..13]``
     - read data of ERRORS bits 13:10

The fan-in cones of these endpoints, down to existing registers, are copied from the new netlist: 135 gates and
8 registers, 143 new nets, fed by 90 existing nets. In release 1.0's synthesized netlist 21 gates fed only the
five rewired read-data registers. The patch is written as Tcl for the database (``build/gemshorn_eco/patch.tcl``,
with the counts in ``patch.json``). The equivalence checks of sign-off then prove the ECO'd netlist against the
patched synthesis and RTL, which would show an endpoint that the patterns missed.

The ECO's targets were set from these counts before the stage ran: cells added at most 143 plus two scan-link
buffers for each new register (159), and nets rerouted at most the 143 new nets, the 90 feeding nets, five nets
for each new register (scan link, two buffer outputs, clock and scan-enable leaves), the 5 rewired endpoints'
nets and two for each of the 21 freed gates (320).

The ECO stage
-------------

``flow/gemshorn_eco/eco.tcl`` reads release 1.0's ``final.odb`` and:

#. removes the fill and adds the patch's cells and nets;
#. removes the 22 cells that fed only the rewired endpoints (the 21 gates and one hold buffer), listed by name
   under ``[frozen] except`` with that reason;
#. places each new cell at the mean of the placed cells it connects to, and legalizes the new cells alone with
   every other cell locked (largest move 7.6 um);
#. inserts each new register into a different spine chain, between two core-tree flops, choosing the assignment
   with the shortest longest link; the four errors flops sit together, so four links are long (21.3, 61.9, 104.7
   and 152.6 um of added wire) and get a buffer at each end;
#. joins each new register to the clock and scan-enable leaf nets of the nearest register on the same clock;
#. removes the wires of the 268 nets whose pins changed and routes them (detailed routing 3 s, no violation),
   then fills and extracts.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - E1
     - S3
   * - cells added (frozen check)
     - at most 159
     - 151
     - 151
   * - nets rerouted (frozen check)
     - at most 320
     - 313 (140 changed, 151 new, 22 removed)
     - 313
   * - cells removed, resized, moved
     - removed only as listed
     - 22, 0, 0
     - 22, 0, 0
   * - ports, pins, pin order, outline, placement
     - unchanged
     - pass (placement with the 22 listed removals)
     - pass
   * - spine scan chains
     - 8, within one flop
     - 1,346 to 1,347 flops (1,345 to 1,346 before)
     - 1,346 to 1,347

Timing before and after, release 1.0 (R1) against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - router's extraction, setup SS / hold SS / setup FF / hold FF (ps)
     - +10.7 / +32.8 / +250.6 / +10.9 (rebuilt in E1)
     - +10.7 / +32.8 / +250.6 / +7.5 (E1)
   * - sign-off, setup SS, every mode (ps)
     - +26.6 (R1)
     - +26.6 (S3)
   * - sign-off, hold FF, every mode (ps)
     - +10.1 (R1)
     - +7.6 (S3), on the new scan link ``tpl_data[13]`` to ``errors[10]``
   * - flat timing, func SS setup / FF hold, shift FF hold (ps)
     - +13.8 / +6.9 / +3.8 (R1)
     - +13.9 / +6.9 / +3.9 (S3)
   * - worst slew at SS, top (ps, limit 320)
     - 176 (R1)
     - 271 (S3), on input B of the ECO gate ``eco__42446_``
   * - idle standard-cell power, share of the workload's
     - 5.3%, 8.36 of 158.22 mW (R1)
     - 5.3%, 8.38 of 158.24 mW (E1)

What failed on the way
----------------------

- The structural comparison of cones (4,585 endpoints) and the clock-gate numbering (35 endpoints), above.
- The tree's leaf nets are kept from repair (``dont_touch``), and the first join of a new register failed on it
  (ODB-0373); the stage lifts the mark for the join and sets it again.
- The first chain trace stopped at buffers on the scan links and found no place for the new registers; it now
  follows buffers, and only links without buffers take a new register.
- A greedy deal of registers to chains gave one link of 247.5 um; every assignment of the eight is now tried.
- The hand-off's check of the partition views looked for them in the ECO's build folder; it now compares them
  with release 1.0's views, which the ECO'd top was laid out against (6a5bc2d).

Not checked, or weak
--------------------

- The top bench cannot tell from the ports whether an overflow in the cycle of its clear stays set: a design in
  which the clear wins moves the point where the flags are kept by one cycle. The register block's unit bench
  checks the priority exactly, and its broken copy is caught.
- The random patterns find changed endpoints but prove nothing; the proof is sign-off's equivalence checks.
- Four scan links are long wires with buffers; shift timing passes with them.
- The stage runs no repair on the new nets, so the worst slew of the top rose from 176 to 271 ps (limit 320 ps),
  at input B of the copied gate ``eco__42446_``, which an ``INVx1`` of the same cone drives. It passes, and a
  later ECO could size or buffer that net.
- Mutants: sign-off drew none in the ECO's logic. The four survivors at the top are in release 1.0's logic:
  ``spine_bist.sv:58`` (``bist_pending`` stuck at 1 in the run start), ``spine_row_buffer.sv:47`` (a constant bit
  of the flush word on clear), ``spine_regs.sv:119`` (``launch`` stuck at 1 for the field address) and
  ``spine_part_port.sv:121`` (a constant bit of ``linger - 1``). The partition's two are ``part_update.sv:93`` and
  ``part_lane.sv:240``, and its control survivor ``part_reciprocal.sv:34``. Three of the seven were later caught by new checks, and the
  other four are explained, in the run record "Mutant survivors". The hand-made broken designs of the
  overflow logic (a flag at exactly eight seeds, a core reset that keeps the flags, the pair check stuck at 0, the
  pair check on the wrong list entry) each fail the overflow run; they were tried outside the repository.
