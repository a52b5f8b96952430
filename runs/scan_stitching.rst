Scan stitching
==============

The placed design had its 11,971 scan flops but no chains, so the floorplan
check failed its scan item and the early sign-off failed ``sdc`` on input
delays of ``scan_in`` that no budget covers in ``func``.

A scan stage between global and detailed placement now orders the flops by
location into four chains of 2,993, each starting and ending at the south scan
pads, and puts an AND gate with ``test_mode`` in front of each ``scan_out``
pad. No chain ends on a synchronizer's first stage. The falling-edge MISO flop
heads its chain, so it shifts without a lockup latch. ``scan_in`` is held at 0
in ``func`` and ``bist``.

Two first attempts lost timing, and the fixes are in the stage:

* 127 flops already drove the fanout limit of 8, and repair put their
  functional loads behind weak buffers (func WNS -0.76 ns). Each now drives its
  scan link and its least critical load through one buffer.
* The stock repair built the ``scan_en`` tree of the smallest buffers (-2.3 ns
  in the flow mode). It now has its own tree of 1,713 buffers.

.. list-table::
   :header-rows: 1

   * - RTL 5c9f503, slow corner
     - without chains
     - with chains
   * - func ``clk`` setup WNS (ns)
     - +0.113
     - +0.067
   * - flow-mode path_delay setup WNS (ns)
     - 4.479
     - 1.907
   * - shift ``clk`` setup WNS (ns)
     - 2.491
     - 2.500
   * - wirelength after detailed placement (mm)
     - 3,428
     - 3,849

.. code-block:: text

   chain  input           output             flops   links_um
   0      pad_scan_in_0   pad_scan_out_0      2993      71067
   1      pad_scan_in_1   pad_scan_out_1      2993      52586
   2      pad_scan_in_2   pad_scan_out_2      2993      48901
   3      pad_scan_in_3   pad_scan_out_3      2993      58136

The early sign-off (``signoff run --early`` on the placed database) then gave
SIGNOFF PARTIAL with lock, sdc (31 of 31), constrained (26 of 26) and
exceptions (3 of 3) passing. The floorplan check passes every item, and fails
its bad case on exactly the expected items.

Hold on the scan links, which needs the clock tree, and the scan shift
simulation through every chain were not done.
