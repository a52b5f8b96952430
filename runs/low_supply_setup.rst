Setup at the lowest supply of release 1.1
=========================================

Run ``lowv1`` times the release 1.1 layout at the slow corner with every
cell delay scaled to the lowest cell supplies of the supply transient (run
``tran1``): 1.012 V (south centre over steady full load), 1.031 V (the three
large regions) and 1.049 V (across the lock step). The layout is the final
database of commit bc41888, the one that the sign-off judged, timed on the
sign-off's own slow extraction. The figures come from ``make supply-setup``,
and the region what-if below from ``make supply-setup-regions``. The
specification asks for this figure in the Karibib-EQ specification, section
*Supply transient*.

Method
------

The delay ratio comes from an ngspice deck on the kit's slow transistor
models (section ``mos_ss`` of the low-voltage MOS corner library) at 125 C,
with the kit's cell netlists. Each cell is driven by a kit cell on the same
supply, so the input slope slows with the supply as it does in the layout:

* ``sg13g2_inv_1`` and ``sg13g2_nand2_1`` driving a fan-out of four;
* ``sg13g2_buf_8`` driving four ``sg13g2_buf_16`` inputs and 40 fF of wire,
  near the 65 to 100 fF that a ``buf_8`` drives in the routed clock tree;
* ``sg13g2_sdfrbpq_1`` clock to output, into four ``sg13g2_inv_1``.

Delays are taken at half the supply, rising and falling. A cell's ratio is
the larger of its two, and we apply the largest cell ratio, which is the
flop's at every supply. The four cells lie within 0.023 of each other at
1.012 V. The worst path loses about 7.4 ns per unit of ratio, so the mean of
the four cells in place of the flop would give about 70 ps more slack there.

The timer is openroad on the final database with the slow Liberty of cells,
pads and SRAMs, ``constraints/func.sdc`` and ``constraints/environment.sdc``,
propagated clocks and the sign-off's slow SPEF. The run at 1.08 V must come
within 20 ps of the sign-off's 0.330079 ns, or the target fails. For each
lower supply the cell delay derate becomes 0.95 r early and 1.05 r late, on
clock and data paths alike, with the net derates left at 0.95 and 1.05.

We checked the deck against the kit's own tables by hand. The kit's slow
Liberty also comes at 1.35 V, and the deck's delay ratio from 1.35 V to
1.08 V is held against the ratio of the two tables at input slews of 0.10
to 0.17 ns and the middle four loads:

.. list-table::
   :header-rows: 1

   * - cell
     - deck, 1.08 V over 1.35 V
     - kit Liberty, 1.08 V over 1.35 V
   * - ``sg13g2_inv_1``
     - 1.446 to 1.460
     - 1.351 to 1.430
   * - ``sg13g2_nand2_1``
     - 1.478 to 1.517
     - 1.357 to 1.528
   * - ``sg13g2_buf_8``
     - 1.504 to 1.507
     - 1.420 to 1.465
   * - ``sg13g2_sdfrbpq_1``
     - 1.547 to 1.548
     - 1.481 to 1.523

The deck reads the kit's supply sensitivity a few percent high, so its
ratios err on the safe side.

Results
-------

.. code-block:: text

   RATIO sg13g2_inv_1      1.012  84.2  80.3  1.1461
   RATIO sg13g2_nand2_1    1.012  89.4 134.7  1.1637
   RATIO sg13g2_buf_8      1.012 159.1 164.2  1.1575
   RATIO sg13g2_sdfrbpq_1  1.012 382.2 377.0  1.1685
   FIGURE setup_at_supply_ns 1.08 0.3301
   REPRODUCED 0.3301 ns against the sign-off's 0.3301 ns
   FIGURE setup_at_supply_ns 1.049 -0.1901 ratio 1.0703
   FIGURE setup_at_supply_ns 1.031 -0.5276 ratio 1.1159
   FIGURE setup_at_supply_ns 1.012 -0.9168 ratio 1.1685
   ENDPOINT 1.012 -0.9168 u_core/u_inbuf/u_mem_1/read_data[5]$_DFFE_PP_/D from u_core/u_inbuf/u_mem_1/g_512x32.u_sram/A_DOUT[5]
   ENDPOINT 1.012 -0.8532 u_core/u_inbuf/u_mem_1/read_data[21]$_DFFE_PP_/D from u_core/u_inbuf/u_mem_1/g_512x32.u_sram/A_DOUT[21]
   ENDPOINT 1.012 -0.8398 u_core/u_inbuf/u_mem_2/read_data[5]$_DFFE_PP_/D from u_core/u_inbuf/u_mem_2/g_512x32.u_sram/A_DOUT[5]
   ENDPOINT 1.012 -0.8242 u_core/u_equalizer/u_seq/coef_read_data[5]$_DFF_P_/D from u_core/u_equalizer/u_seq/access_tap[1]$_DFF_P_/Q

The 1.08 V run gives the sign-off's endpoint and its slack to the last digit shown.

.. list-table::
   :header-rows: 1

   * - cell supply
     - ratio per cell (inv, nand, buf, flop)
     - applied
     - worst setup
     - with setup and recovery times scaled
     - with the SRAMs at 1.08 V
   * - 1.08 V
     - 1
     - 1
     - +0.330 ns
     -
     -
   * - 1.049 V
     - 1.061, 1.068, 1.066, 1.070
     - 1.0703
     - -0.190 ns
     - -0.214 ns
     - -0.145 ns
   * - 1.031 V
     - 1.101, 1.113, 1.109, 1.116
     - 1.1159
     - -0.528 ns
     - -0.567 ns
     - -0.460 ns
   * - 1.012 V
     - 1.146, 1.164, 1.158, 1.169
     - 1.1685
     - -0.917 ns
     - -0.974 ns
     - -0.824 ns

At every lower supply the worst endpoint is the read data register of input
buffer macro 1 (``u_inbuf/u_mem_1/read_data[5]``), the sign-off's own worst
path. At 1.012 V it loses 1.247 ns, of which the SRAM access time takes
1.138 ns (6.755 to 7.893 ns). The launch clock is 0.456 ns later and the
capture clock 0.417 ns later, and the clock reconvergence credit grows by
0.038 ns. With the SRAMs held at their 1.08 V delays, the coefficient read
path in the sequencer (``u_equalizer/u_seq/coef_read_data[5]``) is worst,
at -0.824 ns for 1.012 V. The last two columns are what-ifs around the
specification's figure, which is the column of worst setup.

Setup at each region's own supply
---------------------------------

As a what-if, each cell is set to the lowest steady supply of its own
floorplan region in ``tran1``, with the ratio interpolated between the
deck's supplies. The pads keep their 1.08 V delays, because the transient
models the core regions only.

.. code-block:: text

   REGION centre       1.0376 V ratio 1.0992 cells 59795
   REGION west band    1.0598 V ratio 1.0458 cells 24481
   REGION north-east   1.0366 V ratio 1.1017 cells 9807
   REGION east band    1.0449 V ratio 1.0807 cells 50842
   REGION centre-west  1.0308 V ratio 1.1164 cells 60814
   REGION south centre 1.0119 V ratio 1.1687 cells 11111
   REGION north-west   1.0950 V ratio 1.0000 cells 3436
   ENDPOINT region -0.4643 u_core/u_reloc/u_save_mem/read_data[8]$_DFFE_PP_/D from u_core/u_reloc/u_save_mem/g_512x16.u_sram/A_DOUT[8] (centre)
   ENDPOINT region -0.4354 u_core/u_reloc/u_save_mem/read_data[5]$_DFFE_PP_/D from u_core/u_reloc/u_save_mem/g_512x16.u_sram/A_DOUT[5] (centre-west)
   ENDPOINT region -0.2516 u_core/u_equalizer/g_dfe[7].u_lane/g_tap[7].value[14]$_DFF_PN0_/RESET_B from u_core/u_clk_rst/u_dp_reset/stage2$_DFF_PN0_/Q (east band)
   FIGURE setup_at_region_supply_ns -0.4643

The input buffer macros sit in the west band, whose lowest supply is
1.060 V, so their paths leave the top of the list. The coefficient save
macro of the relocation unit sits in the south centre, the lowest region,
and its read paths into the centre become worst at -0.464 ns.

Estimated or left out
---------------------

* Every cell is at the lowest supply for the whole cycle. The real droop
  follows the burst after each rising edge and lasts a fraction of the cycle,
  so a path sees less than the full ratio. The figures are the specification's
  conservative bound, not a prediction of failure.
* The kit gives the SRAM Liberty at 1.08 V only for the slow corner, so the
  macros' access time is scaled by the standard-cell ratio. This is an
  estimate, and the column with the SRAMs at 1.08 V shows its share.
* Setup and recovery times keep their 1.08 V values in the main figure.
  Scaling them as well costs a further 24 to 57 ps.
* The derate scales delays, not slews. Within a stage the deck's ratio
  includes the slower input slope, but the slew, capacitance and fanout
  checks were not run again at the lower supplies.
* Pad cells are scaled with the rest in the uniform runs. The clock pad is
  common to launch and capture, so this moves the figures little.
* Only the slow models at 125 C were simulated, without mismatch. Hold was
  not timed.
* The comparison of the deck with the kit's Liberty was made by hand and is
  not part of the make target.

``make supply-setup`` takes 1 min 46 s at four threads (about a minute of it
in ngspice), ``make supply-setup-regions`` 1 min 52 s. ``make
supply-setup-case`` fails, as it must, on a deck without the flop's fall
measurement (unparsed line), on a missing extraction (missing input) and on
the sign-off's fast extraction in place of its slow one, which gives
+0.388 ns at 1.08 V, 58 ps from the sign-off's figure.
