Clock tree
==========

The first clock tree (commit 9c40f91, flow stage ``4_1_tree``) was the tree
builder's own, with clusters of eight sinks and a buffer every 100 um. It met
setup at the slow corner, but the report of the tree showed the registers of
``clk`` spread over 3.4 ns:

.. code-block:: text

   Clock clk
      4.71 source latency u_core/u_sync_prof/g_lag[15].u_acc/total[8]$_DFF_PN0_/CLK ^
     -1.31 target latency u_core/lock_q$_DFF_PN0_/CLK ^
   worst slack max 0.12
   worst slack min -5.75
   [INFO RSZ-0046] Found 16814 endpoints with hold violations.

The tree builder buffers each gated net on its own and does not balance across
the gates. A register under the unit, lane and register gates of a DFE lane
passed three gates and three buffer trees, 9 buffers long below the DFE unit
gate alone, while the reset synchronizers hang on the root net. Of the hold
misses, 11,649 were ``scan_en`` at the scan flops, 1,407 data pins and 628
scan links, and the reset synchronizers' removal checks were 1.8 ns short.
``-balance_levels`` changed nothing.

Fix (commit e59b758, stage ``4_2_balance``): after the tree is built, each
branch of a clock net is delayed to the latest register or macro arrival below
that net, from the root down, with ``sg13g2_dlygate4sd*`` cells and a buffer at
the end of each chain. ``scan_en`` gets one delay chain behind its pad.

.. list-table::
   :header-rows: 1

   * - clock
     - latency before (slow corner)
     - after
     - cells added
   * - ``clk`` (11,836 registers and macros)
     - 1.31 to 4.71 ns
     - 5.11 to 5.67 ns
     - 406
   * - ``in_clk`` (121)
     - 3.43 to 4.23 ns
     - 4.36 to 4.64 ns
     - 11
   * - ``spi_sclk`` (32)
     - 1.20 to 1.88 ns
     - 1.81 to 1.86 ns
     - 2

The first balancing pass read the rising-edge arrival, which for the
falling-edge ``spi_miso`` register lies half a period late, and added 100 ns to
the rest of ``spi_sclk``. It now takes the earlier of the two edges' arrivals.

After repair, the flow's mode still released ``scan_en`` at the functional
clock, and the hold buffers that shift mode needed then cost 0.82 ns of setup on
scan paths that only ever run at 25 MHz. The flow now repairs in ``func`` and
sizes the ``scan_en`` chain and the scan hold buffers in ``shift`` alone (commit
408c1bc). In ``shift``, ``out_clk`` is declared as the forwarded clock it is;
timed as data against the tester's strobe it missed by 2.9 ns.

What the balanced tree costs: every ``clk`` register sees its clock about
5.4 ns after the pad, so a path between two branches carries 5% derate on up to
4 ns of unshared tree, and the unit gates, which sit at the root, see their
enables from registers 3.5 ns later in the cycle.

Seven clock buffers came out of the tree builder above the fanout limit of 8
(four of them at 16 on the output macros' register trees). The ECO gives each a
copy of the same size on the same input net and shares the loads out in groups
of 8, so that every register keeps the same number of stages. Its first round
had put the new buffer in series, which left the original at fanout 9 and the
moved registers one stage later.
