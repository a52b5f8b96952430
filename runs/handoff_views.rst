Hand-off views
==============

``make views`` ran on the database and GDS of run ``eco2`` (18-lane pass),
read from ``build/flow`` through ``HANDOFF_SOURCE`` into a separate flow
folder, with three threads. Every stage passed, and the pinout table passed
``check_pinout``.

The first version timed its Liberty models on the database, and its logical
netlist left out the antenna diodes along with the fillers. Reading the
hand-off SPEF back showed two faults.

On the database, the timer could not place four nets of a cloned ``in_clk``
mux. The database keeps the slash in the clone's name escaped, and its own
SPEF writes it plain:

.. code-block:: text

   [WARNING STA-1648] karibib_nominal.spef line 3464839, instance clone_1_u_core/u_clk_rst/u_in_clk_mux/u_cell:X not found.
   [WARNING STA-1650] karibib_nominal.spef line 3464843, net clone_1_u_core/u_clk_rst/u_in_clk_mux/u_cell not found.

On the logical netlist, the SPEF named the pins of 2,635 antenna diodes that
the netlist no longer had:

.. code-block:: text

   Warning 1650: karibib_nominal.spef line 4240527, net ANTENNA_1628 not found.
   Found 56 unannotated drivers.
   Found 111 partially unannotated drivers.

The logical netlist now keeps the diodes, whose pins load their nets, and the
models are timed in the standalone timer on the hand-off netlist and SPEF, so
the models, the netlist and the SPEF are read together as an integrator will
read them. The Liberty stage stops if any driver is partly annotated, and the
SDC of each mode is copied into the views only once it reads onto the netlist
without a warning. Both stops were seen to work. The Liberty stage failed and
wrote no model when given the netlist without diodes, and the SDC stage failed
and wrote no copy on an SDC that names a missing port.

.. list-table::
   :header-rows: 1

   * - slow corner, ``func``
     - before
     - after
   * - SPEF warnings on the logical netlist
     - 15,569
     - 0
   * - partly annotated drivers
     - 111
     - 0
   * - drivers without parasitics
     - 56
     - 56 (23 input ports, 18 output pads, 15 nets without loads)
   * - ``in_clk`` latest clock tree path, rise (ns)
     - 4.201
     - 4.250
   * - ``in_valid`` setup to ``in_clk``, rise (ns)
     - 2.657
     - 2.610
   * - ``out_symbol[7]`` from ``in_clk`` at 10 pF (ns)
     - 11.606
     - 11.606

The output arcs did not move. In the sign-off report of ``eco2`` the output
launch registers are clocked through the original mux, not the clone.

These were not checked:

* the physical netlist against the GDS, because the LVS target of
  OpenROAD-flow-scripts fails as installed,
* the ``out_clk`` arcs of the models, which are not usable,
* the arcs of ``spi_miso`` and ``lock`` against the sign-off, whose report
  gives no arrival for them.

Release views
-------------

We built the release views from the final database and GDS of run ``rel1``
into their own folder (``make views FLOW_BUILD=build/hand
HANDOFF_SOURCE=build/flow``, 4 threads, about two minutes). The views now
include a SPEF for each extraction corner, copied from the flow's final
extraction. The logical netlist holds 89,014 cells, the physical netlist
215,444 instances, and the SPEF 86,413 nets. The generated pinout table is
the same as the committed one from the 12-lane trial layout, and
``check_pinout.tcl`` passes on it. The slow model's output arcs at 10 pF lie
6.4% to 7.0% under the sign-off arrivals of ``rel2`` on all eleven
``out_clk`` outputs (integration notes, section *Checks of the views*); the
models that explained the gap on the 18-lane pass were not made again.

Models and corner SPEFs timed as the sign-off
---------------------------------------------

Run ``h1v`` built the views again from the release database and GDS of run
``rel1`` (``make views FLOW_BUILD=build/hand FLOW_THREADS=4``,
``HANDOFF_SOURCE`` on the flow folder of ``rel1``), and run ``h1c`` held them
to sign-off run ``rel2`` with ``make check-views``, ``check-view-ports`` and
both case targets.

The release models were 6.4% to 7.0% faster than the sign-off on the symbol
outputs at slow, for three reasons.

* ``write_timing_model`` sets the SDC's derates aside while it builds a
  model, so no arc carried the 5% late derate.
* The models were timed on the nominal SPEF. The corner SPEFs beside them
  were copies of the flow's ``final_CORNER.spef``, and those are wrong
  themselves. ``adjust_rc`` takes its factor against the extracted values,
  not against its last call, while ``flow/scripts/parasitics.tcl`` passes the
  ratio to the corner before. Sorted by name, fast comes first and is right
  (0.88), but slow gets 1.12 / 0.88 = 1.27 and typical 1.0 / 1.12 = 0.89
  times the nominal capacitance.
* ``out_clk`` carries a generated clock, which the model writer took for the
  port's own clock. It wrote arcs from ``out_clk`` to itself, the falling one
  at -46.23 ns, and none from ``in_clk``.

Each corner's SPEF is now extracted from the final database in a session of
its own, with one ``adjust_rc`` call, and the stage stops unless the total
capacitance is the nominal one times the factor:

.. code-block:: text

   parasitics of fast_1p32V_m40C: 582.762 pF, 0.88000 times the nominal 662.229 pF
   parasitics of slow_1p08V_125C: 741.697 pF, 1.12000 times the nominal 662.229 pF
   parasitics of typ_1p20V_25C: 662.229 pF, 1.00000 times the nominal 662.229 pF

These are the wire capacitances of the sign-off's own extraction in
``rel2``. The models are written by ``flow/scripts/handoff_liberty.tcl``
from the timer, on each corner's SPEF with the SDC's derates, as the
integration notes describe (section *Timing models*). ``out_clk`` became an
arc from ``in_clk`` at its early arrival. Two hazards of the timer showed on
the way, and the script works around both:

* Reading a pin's property after a path search frees the path ends that the
  search returned. The next access to one crashed the timer, so pin arrivals
  are read before any search.
* After ``set_load`` the arrival of a generated clock at its own port stayed
  at the old load until arrivals were invalidated. At 15 pF ``out_clk`` still
  read 6.223 ns, the 10 pF figure, where a session with 15 pF from the start
  read 7.017 ns. Every load of the sweep is now followed by
  ``sta::arrivals_invalid``, and the sweep must give the SDC's own 10 pF
  arrivals again.

``make check-views`` reads each model back into the timer under
``func.sdc`` and compares every port's worst slack with the sign-off's. On
run ``rel2``:

.. code-block:: text

   check_views slow_1p08V_125C: 41 arcs compared, worst margin 0.00014 ns (in_sample[9] hold), 0 failed
   check_views typ_1p20V_25C: 41 arcs compared, worst margin 0.00005 ns (in_sample[1] hold), 0 failed
   check_views fast_1p32V_m40C: 41 arcs compared, worst margin 0.00005 ns (spi_cs_n hold), 0 failed

The same script on the release 1.0 models (``sta -no_init -exit
scripts/check_views.tcl`` with ``VIEWS_DIR`` on their folder) failed 30,
30 and 29 of 41 arcs. The timer could not carry ``out_clk`` through them:

.. code-block:: text

   Warning 1062: generated clock out_clk source pin out_clk missing paths from master clock in_clk.
   FAIL slow_1p08V_125C  in_valid         setup            model 3.9918 ns, sign-off 4.4261 ns
   FAIL slow_1p08V_125C  out_clk          arrival          model 0.0000 ns, sign-off 6.2231 ns

.. list-table::
   :header-rows: 1

   * - slow corner unless stated
     - release 1.0 views
     - run ``h1v``
   * - corner SPEF capacitance, slow / typical / fast (pF)
     - 842.8 / 591.3 / 582.8
     - 741.7 / 662.2 / 582.8
   * - ``out_seg_sync`` from ``in_clk`` at 10 pF, rise (ns)
     - 9.943
     - 10.345
   * - ``in_valid`` setup to ``in_clk``, rise / fall (ns)
     - 3.119 / 3.992
     - 3.424 / 4.387
   * - ``out_clk``
     - arcs from itself, -46.23 ns falling
     - from ``in_clk``, 6.006 ns rising at 10 pF
   * - arcs under the sign-off, slow / typical / fast
     - 30 / 30 / 29 of 41
     - 0 / 0 / 0 of 41
   * - worst margin (ns)
     - -6.223 (``out_clk``)
     - +0.00014

The symbol outputs' margins of 0.19 to 0.21 ns at slow are the common
clock path that the sign-off credits between them and ``out_clk`` and that
a board cannot take through two arcs. The case targets failed as they must:
``check-views-case`` on its 14 items and ``check-view-ports-case`` on its
three. A sign-off folder whose ``report.json`` lists another database was
seen to stop the check as well (a link to ``5_6_eco_antennas.odb`` in place
of ``final.odb``). ``check-view-ports`` passes on the views.

Run ``h1v`` took 5 minutes 8 seconds on 4 threads: 31 to 43 seconds for each
SPEF and 45 to 46 seconds for each model. ``check-views`` took 3.3 seconds
and the three other targets 2.2 seconds together.

These were not checked or not changed:

* The outputs' hold against ``out_clk`` can't be carried by a model with
  one delay an arc. Through the models ``out_symbol[2]`` reads 0.95 ns of
  hold slack at fast, where the sign-off shows 0.39 ns. The check prints it
  as a note, and the integration notes give the window from the sign-off.
* The check compares each port's worst slack on each side, so a path that a
  worse one hides at the same endpoint of the sign-off's list is not
  compared.
* ``flow/scripts/parasitics.tcl`` still scales the flow's corner SPEFs as
  above, and the ECO stages repaired setup and hold at slow on 1.27 times
  the nominal capacitance. The sign-off extracts its own and passed, but the
  flow's corner SPEFs are not the sign-off's. Changing the script reruns
  every ECO stage, so it was left for a run of its own.
* The physical netlist is still not compared with the GDS, and modes
  ``shift`` and ``bist`` still have no model.
