Checks on the final netlists (T8)
=================================

The project's own checks ran on the routed netlists of both levels: the partition of P5 and the top of T8
(dbfa826). The same checks on T6 (a0f27c3) gave the same verdicts and an idle share of 5.3%. Each ends with a PASS or FAIL
line, and each has a self-test that was seen to fail on broken inputs (listed in the README of its folder).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
     - time
   * - scan shift, 72 chains (16 of 1,427 to 1,428 flops in each partition, 8 of 1,345 to 1,346 in the spine)
     - every chain passes its pattern, lengths within one flop in the partition
     - PASS; chain lengths and inversions traced from the netlist; one lockup latch (chain 7); no chain ends on a
       synchronizer's first stage
     - 266 s
   * - four-state reset, top with four partitions and the partition alone, from X
     - no control output unknown after reset
     - PASS; core outputs known from 1.9 ns, partition outputs from about 3.8 ns, ``reg_ack`` and ``reg_rdata``
       from 20 ns, all inside the reset
     - 7 s
   * - BIST on the netlists (bench run ``+test=bist``)
     - under 2,000 cycles, per-macro flags, injected fault caught
     - PASS; ``FIGURE bist_cycles 1300``, ``BENCH PASS``
     - 407 s
   * - idle standard-cell power (TT, routed parasitics of both levels)
     - at most 15% of the workload's
     - PASS; 8.17 mW idle over 4,000 cycles against 158.05 mW in the workload over 2,767 cycles: 5.2%
     - 531 s
   * - SLVT share
     - at most 35% at each level and in total
     - PASS; 0% (synthesis maps to RVT and LVT only)
     - 2 s
   * - input port to bank write
     - at most 5 cycles
     - PASS; 4 cycles on all 64 data bits and the write enable of all 16 cell banks (structural count)
     - 19 s
   * - flat timing, every mode, SS and FF
     - met
     - PASS; func SS setup +21.0 ps, hold +16.2 ps; FF hold +7.5 ps; shift SS hold +16.2 ps; through a
       partition port +61.6 ps setup (SS) and +25.8 ps hold (FF)
     - about 5 min

The register files are left out of the power figures. Their own power from the abstract views, an estimate,
is 29.6 mW idle and 304.1 mW in the workload. The root clock gates held all four partition clock pins still
during the idle window.

Not checked: shift timing in the simulations (they run at zero delay); the order of flops within a chain
against any independent list; X values in the BIST and power runs, which are two-state; the latency of the
address, which is counted (5 stages through the write counter) but not held to the limit, because a beat
moves the address of the beat after it.
