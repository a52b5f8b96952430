Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in mode ``func`` with 5% derates and 0.25 ns setup uncertainty,
on estimated parasitics before the clock tree, so hold is not yet meaningful.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - trial synthesis, yosys alone
     - fa70daf
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.04
   * - first placement
     - working tree before fa70daf
     - detailed placement
     - -0.406
     - -0.779
     - -0.487
     - not routed
     - not run
     - 
   * - placement with gates open in reset
     - 02879c6
     - detailed placement
     - +0.125
     - 0
     - -0.501
     - 0 (one-off global route)
     - not run
     - 1.465 (scan netlist)

   * - placement with scan chains stitched
     - 1a3fa1f
     - detailed placement
     - +0.067
     - 0
     - -0.436
     - not routed
     - not run
     - 1.48 (scan netlist and chains)

A clean checkout running the continuous-integration script (``make ci``)
reproduced the last row exactly (+0.067 ns) in 15 minutes, with the bench,
mutants, early sign-off and floorplan check.

Records: ``trial_placement.rst``, ``scan_stitching.rst``, ``bench_and_mutants.rst``,
``power_estimate.rst``.
