Supply transient of release 1.1
===============================

Run ``tran1`` is the first transient of die and package, made with ``make
supply-transient`` on the release 1.1 layout (the final database, netlist and
SPEF of commit bc41888), the sign-off's static IR run of that layout, and the
full-load activity of its ``make power-final``. The model and its
assumptions stand in the Karibib-EQ specification, section *Supply
transient*. The figures are at 1.25 times full load with the package pins at
1.164 V.

Method
------

A Verilator run of the routed netlist dumps every cell pin over 3,000
``clk`` cycles, from 500 cycles before the bench's ``seg_lock_ns`` (a
FIGURE line of the workload's run log). Each cell's energy per toggle comes
from the timer's power for the workload's SAIF with the extracted parasitics.
The charge of every cycle is summed by region, class and clock edge, and laid
out in time from the timer's clock arrivals and arrival windows at the
typical corner. The deck gives each region its decap cells, quiet cell
capacitance, leakage and load, behind VDD and VSS resistances from the static
IR run, all fed through the package loop. ngspice runs the lock step and the
steady part of the window, and an AC sweep gives the loop's resonance.

.. code-block:: text

   TRANSIENT WINDOW from 236425449 ps to 261415000 ps, 2998 clk cycles
   TRANSIENT run tran1: lock edge at 240374.765 ns (seg_lock_ns 240583.115 ns), lock part -50 to 300 cycles,
       steady part the last 500 cycles of the window (+2024 to +2524)
   TRANSIENT model loop 0.60 nH 50 mohm, supply 1.164 V, die 1.980 nF (decap 1.390, quiet cells 0.589), scale 1.25
   TRANSIENT steady cycle 0.5374 nC: clock 0.0990, flops 0.2426, macros 0.0012, logic 0.1946;
       in the tree's spread after the rising edge 0.1820
   TRANSIENT tree spread 1.862 to 2.207 ns at the flops' clock pins (1% to 99%), energy without an arrival 0.08%

The lanes' clock gates open 25 cycles before the bench's lock figure, and the
script finds that edge in the activity itself. The full-load charge of
0.537 nC a cycle agrees with the 0.559 nC of the plan's lumped figures within
4%.

Trust checks
------------

Both checks passed, so the figures below may be used.

.. list-table::
   :header-rows: 1

   * - check
     - model
     - reference
     - tolerance
   * - droop of the lumped 64.7 mA step
     - 35.3 mV
     - 35.6 mV (step times the square root of L over 1.980 nF)
     - 20%
   * - flops' charge at the first edge of steady full load
     - 0.128 nC
     - 0.136 nC
     - 25%
   * - dip of that edge
     - 105.1 mV
     - 91.6 mV (the edge's 0.181 nC over 1.980 nF)
     - 25%

The burst is larger than the plan's lumped figure because the clock tree
draws about 0.05 nC at each rising edge on top of the flops, and the tree
was not counted in the lumped burst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tran1``
     - target or lumped figure
   * - lowest cell supply across the lock step
     - 1.049 V (north-east), 1.089 V in the three large regions
     - at least 1.08 V
   * - lowest cell supply over steady full load
     - 1.012 V (south centre), 1.031 V in the three large regions
     - at least 1.08 V
   * - lock step in the workload's own activity
     - 28.3 mA, first droop 10.5 mV
     - 64.7 mA, 36 mV
   * - loop resonance
     - 148.8 MHz, 1.10 ohm peak, Q 1.71
     - about 146 MHz
   * - decay time of the ring (amplitude)
     - 3.7 ns with the grid, 24 ns for the package loop alone
     -
   * - soft start group spacing S
     - 2 symbols (183 ns)
     -

.. code-block:: text

   FIGURE transient_lock_step_ma 28.27 droop_mv 10.5
   FIGURE transient_resonance_mhz 148.8 peak_ohm 1.104 q 1.71 decay_ns 3.7 clk_ohm 0.868
   FIGURE transient_lock_min_v 1.0490 region north-east at +1727.33 ns
   FIGURE transient_steady_min_v 1.0119 region south_centre, mean 1.1397
   TRANSIENT lowest centre lock 1.0993 V steady 1.0376 V
   TRANSIENT lowest centre-west lock 1.0922 V steady 1.0308 V
   TRANSIENT lowest east_band lock 1.0890 V steady 1.0449 V
   TRANSIENT lowest south_centre lock 1.0767 V steady 1.0119 V
   TRANSIENT target 1.08 V: lock 1.0490 V, steady 1.0119 V, not met

Steady full load is under 1.08 V in every large region, as the design review
expected. The cause is the edge burst of 0.181 nC in the tree's spread, which
takes about 105 mV from a die of 1.98 nF at every rising edge. The lock step
is smaller than the plan assumed. At lock the lanes start from the centre-tap
setting, so the draw steps from 24 pC to about 260 pC a cycle and then climbs
to 537 pC over about 2,000 cycles as the coefficients adapt. The lowest
supply in the lock part comes from the edge bursts, not from the step.

We choose S = 2 symbols for the soft start. The grid's resistance damps the
ring to a decay time of 3.7 ns in this model, but the package loop alone
decays in 2L/R = 24 ns. Two symbols (183 ns) hold more than five such decay
times, so each group's step has died out before the next one and the steps
cannot add at the resonance, whatever part of the damping the grid really
gives. One symbol (92 ns) leaves about 2% of a step's ring if only the
package damps it.

Edge burst fixes
----------------

Both candidates were run in the same model as what-ifs. The layout was not
changed.

.. code-block:: text

   WHATIF damped decap 0.100 ohm: q 1.40 at 150.5 MHz, decay 3.0 ns, clk_ohm 0.804, lock 1.0409 V, steady 0.9905 V
   WHATIF damped decap 0.300 ohm: q 0.89 at 160.3 MHz, decay 1.8 ns, clk_ohm 0.710, lock 1.0206 V, steady 0.9330 V
   WHATIF clock offset centre-west +0.00 ns, centre +0.33 ns, east band +0.66 ns: lock 1.0549 V, steady 1.0206 V,
       worst clk setup +0.046 ns becomes -0.284 ns
   WHATIF clock offset centre-west +0.00 ns, centre +1.00 ns, east band +2.00 ns: lock 1.0518 V, steady 1.0209 V,
       worst clk setup +0.046 ns becomes -1.343 ns
   WHATIF clock offset centre-west +0.00 ns, centre +2.00 ns, east band +4.00 ns: lock 1.0509 V, steady 1.0239 V,
       worst clk setup +0.046 ns becomes -3.343 ns

* Damped decap. The resistance is that of all decap cells together in
  series with the rails (each region's in proportion). It lowers the loop's
  Q from 1.71 to 0.89 at 0.3 ohm, but the burst then draws through the same
  resistance and the steady figure falls from 1.012 V to 0.933 V. The
  loop's ring is not what takes the supply under 1.08 V, so damping cannot
  lift it.
* Clock arrival offsets between the three large regions. Offsets of 0.33 ns
  to 4 ns a step gain 9 to 12 mV, far from the 49 to 68 mV missing, because the
  regions share their charge through the grid within about 0.5 ns and the
  package cannot refill the die within a few ns. Paths run both ways between
  centre and east band, so any offset between them is lost from setup in one
  direction. The sign-off's margin is +0.330 ns at the slow corner, and even
  0.33 ns would use all of it.

Neither fix reaches 1.08 V, and neither is well founded for the ECO. The
shortfall of release 1.1 stays at about 1.03 V in the large regions over
steady full load.

What was estimated or left out
------------------------------

* The package loop's 50 mohm is an assumption, and the integration notes ask
  the package team for the real figures. The board is ideal.
* Each region is one node pair behind one resistance. That resistance is the
  region's mean static drop over its own current, so in the small regions
  (north-east 12.7 ohm, south centre 2.7 ohm on VDD) it carries drop that
  the neighbours' current causes and isolates them too much. Their figures
  (1.049 V and 1.012 V) are pessimistic, and the three large regions, which
  hold 92% of the decap and 91% of the draw, are the better guide.
* Energy per toggle is each cell's mean over the power window, and the
  charge is drawn at 1.2 V from a supply at 1.164 V. A flop's internal
  energy is put on its clock pin alone.
* Arrivals are at the typical corner without derates. Cells without an
  arrival (0.08% of the energy) are left out of the time profile but not of
  the charge.
* The clock offset's setup figures come from the flow's slow-corner SPEF in
  this run's own timer (worst +0.046 ns), not from the sign-off's
  extraction (+0.330 ns). They show which region pairs carry paths, and
  the offsets' cost is the same in both.
* Setup at the slow corner timed at the lowest supply was not run.
