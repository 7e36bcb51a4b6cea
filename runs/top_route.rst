Top clock tree, routing and flat timing (T4 to T6)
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

Not done: the shift-mode figures in the route log are the functional corners only; the shift mode is judged
by the flat timing script and by sign-off.
