Top clock tree, routing and flat timing (T4 to T8)
==================================================

The top was taken from placement to GDS with the routed partition's views (T4, T5), and then checked flat
with both levels' routed netlists and parasitics. Three faults came up on the way, each fixed at its cause.

Pins split across the die (T4)
------------------------------

Placed with views of the routed partition, the top missed by 93.6 ps on ``clus_ready`` into the sorter's
output registers (11 cells, most of them repair buffers). The second pin placement, after the first global
placement, had put ``clus_ready`` and half of ``clus_data`` at the south end and the sorter's output registers
at the north end. Pins now keep to the end nearest their logic (specification, section "Floorplan"). The next
placement missed by 148.3 ps from ``u_sorter.event_out`` into the 32-bit events-out counter across 400 um of
spine; the count pulses are now registered at the counters (commit 824446b). Placed WNS then -71.6 ps on one
path of quadrant 2's input stage, which the tree stage's repair took.

Reset bypass and chain 7 (T5)
-----------------------------

The first routed top (8792c28) missed by 1.6 ps from ``rst_core_n`` through the reset synchronizer's test
bypass into the core reset register: synthesis had folded the bypass into an OA222 that case analysis on
``test_mode`` did not cut. The bypass is now an and-or cell with ``test_mode`` on its own inputs (286b9ec). A
sign-off timing run then stopped on the functional constraints::

   Error: constraints/gemshorn.functional.sdc:45: scan_in[7] already has an input delay with a reference pin,
   which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

so chain 7's input, which feeds the register port's flops, is left out of the clk_core set instead of being
overridden.

Shift-mode hold between the two trees (T5 to T6)
------------------------------------------------

Flat timing of T5 passed func and bist and failed hold in shift:

::

   shift  SS  setup 4852.2 / 0 (0)   hold -588.0 / -34,246.8 (67)   FAIL
   shift  FF  setup 4916.9 / 0 (0)   hold -332.7 / -19,678.5 (68)   FAIL
     -143.6  u_regs.request_toggle$_SDFFE_PP0P_/QN -> u_regs.u_core_sync.stage1[0]$_DFF_P_/D   (after the first fix)

In shift both clock muxes pass ``clk_scan``, so the register port's tree (about 180 ps) and the core tree
(about 750 ps, balanced against the partitions' pin-to-register latency) carry one clock. The register block's
crossings, which the functional modes bound only for setup, then meet a hold check with the gap between the
trees as skew. The timing of the top alone with the partitions' views gave the same 67 endpoints, so the fault
was the top's own.

.. list-table::
   :header-rows: 1

   * - step
     - shift SS hold (ps)
     - shift FF hold (ps)
   * - T5: trees as built
     - -588.0
     - -332.7
   * - register port tree brought to the core tree's mean at the tree stage (18 buffers)
     - -143.6
     - not run
   * - plus a hold repair on the shift constraints before routing
     - -109.5
     - -74.0
   * - T6: register port tree brought to the register block's core side (19 buffers), repair in both modes at
       the tree stage and on the global routes
     - +16.2
     - +7.5

The repair before routing was not enough because the shift clock reaches the core mux over a wire that the
functional tree does not own, and its delay grew from the placement estimate to the routed figure. Repairing
on the global routes, with the shift constraints as a second mode beside the functional one, took it.

Results (T6, a0f27c3)
---------------------

Routed top: SS setup +34.4 ps, FF hold +8.0 ps, router violations 0, 46,065 cells, overflow 76 gcell edges
before detailed routing. Flat timing, both levels' routed netlists and SPEF, one session a mode and corner:

::

   mode   corner setup wns / tns ps (ends)      hold wns / tns ps (ends)       boundary s / h   verdict
   func   SS     23.7 / 0.0 (0)                 16.2 / 0.0 (0)                 73.1 / 72.2      PASS
   func   FF     269.9 / 0.0 (0)                7.5 / 0.0 (0)                  309.4 / 25.3     PASS
   bist   SS     23.7 / 0.0 (0)                 16.2 / 0.0 (0)                 73.1 / 72.2      PASS
   bist   FF     269.9 / 0.0 (0)                7.5 / 0.0 (0)                  309.4 / 25.3     PASS
   shift  SS     4543.9 / 0.0 (0)               16.2 / 0.0 (0)                 6457.9 / 69.9    PASS
   shift  FF     4831.6 / 0.0 (0)               7.5 / 0.0 (0)                  6695.5 / 25.4    PASS
   flat_timing: PASS (setup at SS, hold at SS and FF, in func bist shift)

The worst setup path flat is inside the partition (``u_update.operand_amplitude`` into the product
register, +23.7 ps); the worst path through a partition port has +73.1 ps of setup at SS and +25.3 ps of hold
at FF.

T7 (ce7d587) only bounded the reset pins in shift, which the early sign-off of the top asked for: routed SS
setup +15.7 ps, FF hold +8.3 ps, 45,982 cells; flat timing passed as above (func SS setup +15.7 ps, hold
+16.2 ps; FF hold +7.5 ps).

Static drop and test controls (T7 to T8)
----------------------------------------

A whole sign-off run of T7, stopped after its timing, drop and simulation checks once these had failed, reported::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 43 pins over; worst clockgate$_1304/SE 0.4015 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7326 % (at most 2.5), 26.1 mV at g_quadrant[0].u_row_buffer.u_macro.g_64x64.u_macro (162.518, 369.36)
           fail drop/VSS: 4.1457 % (at most 2.5), 29 mV at g_quadrant[2].u_row_buffer.u_macro.g_64x64.u_macro (170.878, 369.36)

``test_mode`` reaches 1,521 clock gate test enables and both clock muxes; it is constant in every mode, so the
tree stage's repair never sees its slew, and placement's repair had left it half buffered. It now gets a
placed buffer tree like ``scan_en`` (65, 9 and 2 buffers), built over all its loads once placement's buffers
are taken off. ``clk_scan`` is held by case analysis in the functional modes, so the port buffers left it out;
it gets its own buffer at the tree stage.

A replay of the sign-off drop analysis on T7 (VDD, same resistances, instance powers and bump points) split
the 26.1 mV: the row buffers' own current alone gave 22.0 mV, the partitions' 12.9 mV and the spine's cells
7.0 mV. Sign-off draws each row buffer's workload power, about 7.9 mW, from one point of its supply bars, as in
the partition. Grid variants on the routed top, same replay:

.. list-table::
   :header-rows: 1

   * - row buffer M5
     - core M5
     - M7
     - M8/M9
     - worst drop (VDD)
   * - 0.12 um at 1.6 um (T7)
     - 5.4 um
     - 0.544 um at 10.8 um
     - 1.6 um at 20 um
     - 3.73%
   * - 0.216 um at 0.8 um
     - 2.7 um
     - 0.544 um at 10.8 um
     - 1.6 um at 20 um
     - 3.30%
   * - 0.216 um at 0.8 um
     - 2.7 um
     - 0.544 um at 5.4 um
     - 1.6 um at 10 um
     - 1.38%
   * - 0.216 um at 0.8 um
     - 5.4 um
     - 0.544 um at 10.8 um
     - 1.6 um at 10 um
     - 1.91%
   * - 0.216 um at 0.8 um (T8)
     - 5.4 um
     - 0.544 um at 10.8 um
     - 2 um at 10 um
     - 1.89% VDD, 2.08% VSS on the routed T8

The third grid was laid out in full and overflowed 2,482 gcell edges at global routing with setup at -597 ps:
the denser core M5 and M7 straps took the spine's north-south tracks. T8 keeps the signal layers as they were
apart from the row buffers' M5 straps and puts the rest on M8 and M9, which carry no signals. Its global route
overflowed 659 gcell edges, which detailed routing cleared.

T8 (dbfa826): routed SS setup +21.0 ps, FF hold +9.2 ps, router violations 0, 45,850 cells. Its sign-off and
checks are in the run table and the record "Sign-off excerpts".

Slew on the test controls (T9, T10, not kept)
---------------------------------------------

T8's whole sign-off run still failed the electrical check, now on the static controls' trees::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 43 pins over; worst scan_en_buffer_0_460/A 0.4512 ns (at most 0.32)

The slews repeat the same values from the first level of each tree down to its leaves (about 451 ps on
``scan_en``, 400 ps on ``test_mode``), so the edge behind these constant nets is the port's own, driven by the
port's cell through the tree's whole first level. A tree of four loads a level on strong buffers (T9) made it
worse, 81 pins at up to 482 ps, by the sign-off electrical check on its own. A strong buffer beside each
control's pin (T10) took the long first-level wire off the port, but its routed setup missed by 109.1 ps on a
scan link (``word_cur[60]`` into ``tpl_data[0]/SI``), padded with 730 ps of hold cells by the shift-mode repair
and timed at the core period in the functional mode. Neither was kept; the miss stays listed with T8's
figure.

Not done: the shift-mode figures in the route log are the functional corners only; the shift mode is judged
by the flat timing script and by sign-off.
