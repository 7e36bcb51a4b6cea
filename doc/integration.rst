Integration notes
=================

GEMSHORN-OSD is handed over as one top-level block, ``gemshorn``, which contains the spine logic and four instances of the hardened partition ``osd_part``. Chip integration places ``gemshorn`` as a hard macro. These notes cover what the receiving team needs beyond the interface note.

Hand-off views
--------------

The hand-off views are listed below. The flow does not produce them yet: it ends at placement at both levels, and the routing, extraction and view stages come next (see the README for the state of each level).

.. list-table::
   :header-rows: 1

   * - view
     - top ``gemshorn``
     - partition ``osd_part``
   * - GDS
     - ``gemshorn.gds`` (partitions and macros as cell references)
     - ``osd_part.gds``
   * - LEF
     - ``gemshorn.lef``
     - ``osd_part.lef``
   * - Liberty
     - ``gemshorn_{ss,tt,ff}.lib``, one session per corner
     - ``osd_part_{ss,tt,ff}.lib``, one session per corner
   * - netlist
     - ``gemshorn.v`` (partitions as instances)
     - ``osd_part.v``
   * - parasitics
     - ``gemshorn_{ss,ff}.spef``
     - ``osd_part_{ss,ff}.spef``
   * - constraints
     - ``gemshorn.{func,bist,shift}.sdc``
     - ``osd_part.{func,bist,shift}.sdc``

The Liberty views are written from constraints without ``set_driving_cell``, so the clock port's driver is not folded into every arc.

Clocks and resets
-----------------

- ``clk_core`` (941 ps), ``clk_reg`` (10 ns) and ``clk_scan`` (10 ns) are asynchronous to each other. The chip must not relate them.
- ``test_mode`` is static. It must be 0 in mission mode. With it at 1, ``clk_scan`` drives both clock trees, every clock gate is open and the reset synchronizers are bypassed, so the reset pins act directly.
- ``rst_core_n`` and ``rst_reg_n`` may be asserted asynchronously. Hold each for at least 40 ns with both clocks running. The interface note lists what each reset alone does.
- After ``rst_core_n`` is released, the block needs 16 core cycles before ``cellN_ready`` can rise, and register accesses are not acknowledged until then.

Port timing
-----------

The cell streams are budgeted at 420 ps outside the block in each direction, the cluster stream at 380 ps and the register port at 5 ns, counted from the mean clock arrival at the port registers. Every port is a flop behind a buffer, and no path crosses the block combinationally. Input minimum delays are 0.

Scan and test
-------------

There are 72 scan chains: chains 0 to 7 in the spine, and chains 8 + 16q to 23 + 16q in partition q. ``scan_en`` selects shift. Chains are balanced within one flop at each level. A lockup latch sits where a spine chain crosses from the ``clk_reg`` tree to the ``clk_core`` tree. Synchronizer first stages end no chain.

Memory test runs from the register port: write BIST_CONTROL bit 0, poll STATUS until the done bit is set, read BIST_FAIL_LO and BIST_FAIL_HI. The block drains its traffic before the run and restarts empty after it.

Power
-----

The top has an M8/M9 mesh with bump sites no more than 40 um apart on each rail. Supply pins are on M9. The IR-drop budget of 3% per rail is shared: 0.5% inside a partition and 2.5% from the bumps to the partition pins and the spine cells. Macro powers used for the drop analysis are 3 mW per 128x64 bank, 2 mW per 64x64 row buffer and 1.5 mW per 32x46 scratch bank. These and every other SRAM-based figure are estimates from the macros' abstract views.

Known limitations
-----------------

The closing state of each level and every target that is not yet met are listed in the README and in ``signoff/pending``.
