Trial placement
===============

The first full-size netlist was placed on the designed floorplan with scan flops
and clock gates in, to find the long paths while the RTL can still change.

Outline
-------

The scan netlist holds 1.465 mm2 of standard cells and 0.569 mm2 of macros,
80% more cell area than the plan's 0.81 mm2, because the lanes came out at
about twice their estimated size. At 53% utilization that gives a 1,962 um core
and a 2,750 um die, against the plan's 1,615 um and 2,400 um. Placed
utilization is 54.3%.

.. code-block:: text

   region            free_um2    cells_um2  density  largest units (um2)
   west band           391787       172540    44.0%  dfe_lanes 55724 sync_prof 54505 inbuf 31506 ffe_lanes 19214
   centre-west         784119       445885    56.9%  ffe_lanes 242216 dfe_lanes 93934 sync_prof 42878 inbuf 25623
   centre              785253       461389    58.8%  dfe_lanes 248005 ffe_lanes 117916 combiner 39468 seq 22372
   east band           643835       288403    44.8%  dfe_lanes 242220 outbuf 41152 combiner 1917 equalizer 1294

Timing
------

The first run (RTL before commit fa70daf) missed ``clk`` setup by 0.406 ns
(TNS -0.779 ns). The second, at commit 02879c6, met it with +0.125 ns. The
RTL between them changed only the test enables of the clock gates and the
tracker, so the gain rests mostly on placement differences, and the margin is
thin.

.. code-block:: text

   func   slow_1p08V_125C  clk            setup       0.125        0.000
   func   slow_1p08V_125C  clk            hold       -0.501     -135.435
   func   slow_1p08V_125C  in_clk         setup       6.306        0.000
   func   slow_1p08V_125C  spi_sclk       setup       5.815        0.000
   func   slow_1p08V_125C  out_clk        setup      43.792        0.000
   func   fast_1p32V_m40C  clk            hold       -0.214      -62.100

Hold is before the clock tree, with ideal clocks, and is for the tree and hold
repair to fix. A one-off global route of the placed database had no overflow
(Metal2 27%, Metal3 22%).

Not checked
-----------

Scan chains are not stitched in this run, so the floorplan check fails its
scan item. No clock tree, routing, IR drop or sign-off deck was run.
