Decoupling budget
=================

These runs set the decap budget of the specification (section *Power grid
and decoupling*) and tried its checks on release 1.0, which holds no decap
cells. None of them is a flow run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - input
   * - ``decap1``
     - de0a6a0
     - ``make decap-cells``
     - the kit's typical models and cell netlist
   * - ``supply1``
     - 3d77d60
     - ``make supply-figures``
     - routed database, netlist and SPEF of ``rel1``, full-load SAIF of its
       ``make power-final``
   * - ``decap_case1``
     - f77c4a0
     - ``make check-decap-case``
     - ``4_cts.odb`` of ``rel1``
   * - ``decap_fill``
     - f77c4a0
     - ``make check-decap`` and ``scripts/check_floorplan.tcl``
     - ``4_cts.odb`` of ``rel1`` with every gap filled by decap cells in a
       scratch session (not a flow stage)

Cells
-----

The first deck put the cells' transistors in the models' RF mode, to get a
distributed channel resistance from the non-quasi-static model. It gave
60.7 fF for ``sg13g2_decap_8``. The RF parameter set widens the channel
charge by 0.48 um, so it does not describe the cell. The capacitance now
comes from the kit's cell netlist in the default mode, and the series
resistance from the DC resistance of each inverted channel.

.. code-block:: text

   cell            supply_v  capacitance_ff  nmos_ff  pmos_ff  series_ohm    tau_ps  leakage_na
   sg13g2_decap_8      1.20           35.47    10.97    24.50         284      10.1       0.669
   sg13g2_decap_8      1.08           35.40    10.89    24.51         319      11.3       0.385
   sg13g2_decap_4      1.20           17.92     5.57    12.35         567      10.2       0.330
   sg13g2_decap_4      1.08           17.88     5.52    12.36         636      11.4       0.190

Supply figures
--------------

The first sum by region ran in OpenROAD on the database and annotated 4,253
of 285,097 pins from the SAIF, since the database's flat names hold the
hierarchy separators. The timer now reads the netlist, as ``make
power-final`` does, and writes the power of every instance, and OpenROAD
sums that by region. All 86,566 instances with power were found in the
database.

.. code-block:: text

   annotated_pins      285033 of 285097
   pin_capacitance_pf  785.9
   wire_capacitance_pf 659.7
   switching_mw        23.754
   sequential          29.021 mW (internal 26.604, switching 2.409)
   switched_pf         137.5 (switching power over V^2 f)
   centre            19.408   0.304
   centre-west       22.597   0.354
   east band         16.541   0.259

The flow takes its shares from the sign-off's own per-instance power of the
full-load workload from segment lock instead (``make decap-regions`` on run
``power_lock`` of release 1.0, written to ``flow/decap_regions.tsv``). They
agree with ``supply1`` within 0.2 points (centre-west 35.2%, centre 30.4%,
east band 25.9%), and the region sum was then taken out of ``make
supply-figures``.

Checks
------

``decap_case1`` failed every region and the total, as the case expects
(``centre: 0.0 pF placed, under its 410.0 pF``). In ``decap_fill`` the
regions could hold 2,921 pF with every gap filled, and ``make check-decap``
passed. ``check_floorplan.tcl`` failed the same database on its regions item,
because each region then kept only 1.9 to 5.3% of its rows free.

Counting logic cells alone changed the regions item on the routed release
database:

.. list-table::
   :header-rows: 1

   * - ``final.odb`` of ``rel1``
     - before
     - after
   * - regions
     - FAIL, every region at 99.7 to 100.8% (fillers counted)
     - PASS, at most 62.0% (centre)

Decap stage in the flow
-----------------------

Stage ``5_0_decap`` places the cells in the free rows of the database after
the clock tree, before the macro diodes and global routing. Each region's
gaps are cut at the region's edges on the row's sites, and the cells stand at
the right end of each gap, in proportion to its width, so that the left part
stays in one piece for the ECO stages. The cells are locked, which
``remove_fillers`` respects, and an ECO cell that lands on a decap takes its
place (``release_decaps``).

Run ``dcap1`` ran the new stages on a copy of the database of ``rel1`` after
the clock tree (the flow up to there is unchanged, and the logs of
``5_0_decap`` and ``5_1_grt`` came out identical in ``rel11``). A first try
gave each gap to the region of its centre, and ``make check-decap`` then
failed five regions by up to 3.3 pF, because cells at the end of a gap that
crosses an edge counted to the next region. With the gaps cut at the edges
and 3% placed over each share, the stage placed:

.. code-block:: text

   region         share  rows_um2  free_um2 target_pf placed_pf   cells free_left
   centre        0.3040    664126    255981     422.7     422.8   13378     15.4%
   centre-west   0.3524    663446    261094     490.0     490.0   15471     12.5%
   east band     0.2594    598956    258886     360.7     360.7   11189     21.4%
   west band     0.0189    346908    247778      26.3      26.3     893     68.6%
   north-west    0.0044     36761     20162       6.1       6.1     226     48.6%
   north-east    0.0098    110580     53458      13.6      13.6     552     43.7%
   south centre  0.0511    146392     74661      71.1      71.1    2185     33.4%
   decap cells: 43894, 1390.8 pF against a budget of 1350.0 pF

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (``rel1``)
     - with decap cells (``dcap1``)
   * - global route overflow
     - 0
     - 0
   * - global route setup WNS (ns)
     - -0.00
     - -0.11
   * - detailed route markers, time
     - 0 in 1,055 s
     - 0 in 1,336 s
   * - first antenna stage
     - 1,051 s
     - 1,796 s, three rounds
   * - worst setup after the second setup stage (ns)
     - +0.123
     - +0.116
   * - worst hold after the shift hold stage, fast (ns)
     - +0.060
     - +0.060

The ECO stages released 17 decap cells (0.6 pF) under new or resized cells,
against the 40 pF placed over the shares.

The ECO antenna stage of ``dcap1`` crashed in ``repair_antennas`` (signal 11
in ``RepairAntennas::setDiodeLoc``) on all four variants tried: as in the
flow, with the fillers destroyed one by one, without removing fillers, and
with every decap and filler cell removed. The flow-mode hold stage had taken
out the router's diode ``ANTENNA_1097`` among the far macro pin diodes, so
1,255 diodes were left, numbered 1 to 1,256. ``repair_antennas`` names its
next diode ``ANTENNA_<count + 1>``, which was taken, and used the instance
that was never created. The stage now numbers the diodes again from 1 before
its rounds (commit 8e8be11), and on the same database it inserted 103 and
then 1 diodes and left no net over the ratio.

Not checked
-----------

* No dynamic IR analysis was run. The package loop of 0.6 nH, the supply
  tolerance of 3% and the half of a quiet net's capacitance that counts are
  assumptions.
* ``check_floorplan.tcl`` stops with a Tcl error in its route_layers item on
  the routed database (``Invalid method`` on the wire of a net), so it still
  runs on the placed database only.
