Clock-gate inference (P2)
=========================

Synthesis was set to turn register enables of four bits or more into ICGx1 gates. The layout's scan-swap stage ties each inferred gate's test enable to ``test_mode``, so every flop behind a gate still shifts.

.. list-table::
   :header-rows: 1

   * - partition, same RTL
     - cells
     - area (um2)
     - placed WNS (ps)
     - outline (um)
   * - without gates (P1)
     - 152,722
     - 24,308
     - -54.9
     - 177.3 x 283.8
   * - with gates (P2)
     - 121,646
     - 22,138
     - -25.5
     - 169.9 x 271.9

Synthesis placed 3,419 gates. Keeping the registers one to one with the source (for the register-level checks) costs 4,194 cells against a build that lets synthesis merge them (117,452); the registers stay kept.
