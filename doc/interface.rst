Karibib-EQ interface
====================

Karibib-EQ takes samples on its west pads, hands soft symbols out on its east
pads and is set up and read through SPI registers on its north pads. All pads
are 3.3 V I/O cells with 1.2 V core logic. The behaviour behind the ports is
given in the Karibib-EQ specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - side
     - direction
     - clock
     - function
   * - ``in_sample[9:0]``
     - west
     - in
     - ``in_clk`` rising
     - timing-recovered sample, two's complement, symbol level a at 64a
   * - ``in_valid``
     - west
     - in
     - ``in_clk`` rising
     - the sample is valid. An invalid entry still takes its place in the
       stream
   * - ``in_clk``
     - west
     - in
     - 
     - symbol clock, 10.762 MHz nominal, at most 10.909 MHz (one cycle of
       ``in_clk`` for every 11 of ``clk``)
   * - ``out_symbol[7:0]``
     - east
     - out
     - ``out_clk`` rising
     - soft symbol, two's complement, 16 per level step
   * - ``out_seg_sync``, ``out_field_sync``
     - east
     - out
     - ``out_clk`` rising
     - first symbol of a segment, of a field (when aligned)
   * - ``out_valid``
     - east
     - out
     - ``out_clk`` rising
     - the symbol is valid
   * - ``out_clk``
     - east
     - out
     - 
     - ``in_clk`` forwarded, with the outputs changing after its rising edge
   * - ``clk``
     - north
     - in
     - 
     - core clock, 120 MHz
   * - ``rst_n``
     - north
     - in
     - asynchronous
     - chip reset, active low
   * - ``lock``
     - north
     - out
     - asynchronous
     - segment sync locked and position counter aligned to a field sync
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - 
     - SPI mode 0, up to 5 MHz, with ``spi_sclk`` low while ``spi_cs_n`` is
       high
   * - ``spi_miso``
     - north
     - out
     - ``spi_sclk`` falling (``clk`` rising in test mode)
     - read data, 0 outside the data phase of a read
   * - ``scan_en``, ``test_mode``
     - south
     - in
     - 
     - scan shift enable, and test mode (0 in use)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - in, out
     - ``clk`` in test mode
     - four scan chains, with the outputs at 0 when ``test_mode`` is 0

The pads are timed to these budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``in_*``
     - valid from 40 ns after the ``in_clk`` edge until the next edge
   * - ``out_*``
     - valid 42 ns before the next ``out_clk`` edge, into 10 pF
   * - SPI inputs and ``spi_miso``
     - 80 ns each way against ``spi_sclk``

The outputs change only after a rising edge of ``out_clk``, also at a soft
reset and at a BIST start. The ``in_clk`` side takes either through a
synchronizer, so the outputs fall to 0 after the second, third or fourth
rising edge of ``out_clk`` that follows the 32nd rising edge of ``spi_sclk`` of
the frame that sets ``CONTROL.SOFT_RESET`` or starts BIST. Only ``rst_n``
clears them at any time.

The datapath leaves a soft reset or BIST only after ``in_clk`` has run during
it. If ``in_clk`` stops, the datapath stays in reset until ``in_clk`` runs
again, and index 0 is then the sample of its sixth rising edge. The outputs
may show the entries that were due on the first two edges.

SPI frame
---------

A frame is 32 bits, MSB first, while ``spi_cs_n`` is low. MOSI is sampled on
rising edges and MISO changes on falling edges.

.. list-table::
   :header-rows: 1

   * - bits
     - MOSI
     - MISO
   * - 31
     - 1 for a read, 0 for a write
     - 0
   * - 30:24
     - register address
     - 0
   * - 23:16
     - ignored (time for a read to return)
     - 0
   * - 15:0
     - write data
     - read data (a read), else 0

A write takes effect after the 32nd rising edge. A frame of fewer than 32 bits
writes nothing, and bits after the 32nd are ignored. A read takes its data
about 1 us before bit 15 leaves, so a read in the frame after a write sees the
write. Reading an unused address returns 0, and writing one or a read-only
register changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x4B45
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x000E
     - 0 ``SOFT_RESET``, 1 ``ADAPT``, 2 ``DD``, 3 ``AUTO``
   * - 0x02
     - ``STEP``
     - RW
     - 0x00DD
     - 3:0 ``MU_FFE``, 7:4 ``MU_DFE`` (LMS step is 2^-mu)
   * - 0x03
     - ``FFE_LANES``
     - RW
     - 0x003F
     - 5:0 lane enables
   * - 0x04
     - ``DFE_LANES_LO``
     - RW
     - built lanes
     - DFE lane enables 15:0. Lanes that are not built read 0 (0x0FFF at
       12 lanes)
   * - 0x05
     - ``DFE_LANES_HI``
     - RW
     - built lanes
     - DFE lane enables 21:16. Lanes that are not built read 0 (0x0000 at
       12 lanes)
   * - 0x06
     - ``SYNC_THRESHOLD``
     - RW
     - 0x0480
     - segment sync threshold T in sample units, which sets the tracker's
       clip level T/4 and pass level 3T/4
   * - 0x07
     - ``FIELD_THRESHOLD``
     - RW
     - 0x0FA0
     - field sync threshold, compared with F >>> 4 (a full-scale path gives
       about 10,200, random data about 410 r.m.s.)
   * - 0x08
     - ``RELOC_MARGIN``
     - RW
     - 0x0002
     - 3:0 pre-echo margin in sixteenths
   * - 0x09
     - ``CONV_THRESHOLD``
     - RW
     - 0x0100
     - segment error threshold for a relocation
   * - 0x0A
     - ``RELOC_REQUEST``
     - W
     - 
     - 9:0 signed lag. A write requests a relocation by this lag
   * - 0x0B
     - ``READ_DELAY``
     - R
     - 1000
     - 10:0 D
   * - 0x0C
     - ``STATUS``
     - R
     - 0
     - 0 ``SEG_LOCK``, 1 ``FIELD_SEEN``, 2 ``ALIGNED``, 3 ``PRE_ECHO``,
       4 ``RELOC_BUSY``, 5 ``REFUSED``, 6 ``RESTORED``, 7 ``DONE``,
       8 ``PROFILE_BUSY``, 9 ``BIST_BUSY``, 10 ``BIST_DONE``, 11 ``BIST_PASS``
   * - 0x0D
     - ``PEAK_LAG``
     - R
     - 0
     - 9:0 signed lag of the pre-echo peak of the last whole profile
   * - 0x0E
     - ``PEAK_MAGNITUDE``
     - R
     - 0
     - P at the peak
   * - 0x0F
     - ``MAIN_MAGNITUDE``
     - R
     - 0
     - P(0)
   * - 0x10
     - ``SEGMENT_ERROR``
     - R
     - 0
     - error energy >>> 16 of the last segment judged in a relocation watch,
       held after the watch ends
   * - 0x11
     - ``PROFILE_ADDRESS``
     - RW
     - 0
     - 8:0 profile macro address (lag + 384)
   * - 0x12
     - ``PROFILE_DATA``
     - R
     - 
     - profile macro word at ``PROFILE_ADDRESS``
   * - 0x13
     - ``BIST_CONTROL``
     - RW
     - 0
     - writing bit 0 starts a run. Bit 8 reads ``BUSY``, bit 9 ``DONE`` and
       the other bits 0. The pass bits are in ``BIST_RESULT``. A soft reset
       leaves them
   * - 0x14
     - ``BIST_RESULT``
     - R
     - 0
     - 7:0 pass bit of each macro (0 to 3 input, 4 profile, 5 save, 6 and 7
       output)

``SYNC_THRESHOLD``, ``FIELD_THRESHOLD`` and ``CONV_THRESHOLD`` hold 16 bits
and are compared as unsigned numbers. Bits outside a register's listed fields
read 0 and are not stored, and ``RELOC_REQUEST`` reads 0.

``FIELD_SEEN`` means a field sync found since the last lock, ``PRE_ECHO`` is
the flag of the last whole profile, and ``BIST_PASS`` means that all eight
pass bits are set. A profile that a move or a move back overlaps is dropped:
``PROFILE_BUSY`` falls at its end as usual, and the profile macro takes its
values, but ``PRE_ECHO``, ``PEAK_LAG``, ``PEAK_MAGNITUDE`` and
``MAIN_MAGNITUDE`` keep the last whole profile's results. A pre-echo is
flagged only when its correlation has the sign of the main path's, since the
tracker cannot follow an inverted path.

``STATUS`` bits 5 to 7 tell the outcome of the last relocation request and are
cleared by the next one. A relocation that a loss of segment lock ends sets
none of them, so when ``RELOC_BUSY`` falls ``DONE`` and ``RESTORED`` are clear,
and ``REFUSED`` is set only by a request refused while it ran. ``BIST_DONE`` and
the pass bits stay until the next start or reset.

With ``CONTROL.AUTO`` set, a flagged pre-echo at lag L makes a request only if
feedback tap -L lies in a DFE lane that is enabled, lane (-L - 1) / 11, and L
is not the lag of the last restored relocation. So L must be at least -132
with all 12 lanes on, and at least -66 with DFE lanes 0 to 5. Otherwise no
request is made, and ``STATUS`` bits 5 to 7 keep their values. The Karibib-EQ specification gives under *Channel
profile* when that block is lifted. A request is served at any D from 100 to
1,850, as long as D - L stays in that range.

A request by ``PEAK_LAG`` whose feedback tap lies in an enabled lane, automatic
or written, starts the new setting from ``PEAK_MAGNITUDE`` and
``MAIN_MAGNITUDE`` as they stand at the request: the centre tap at the inverse
gain of the pre-echo, and the feedback tap at the lag's distance cancelling the
old main path, both with the sign of the peak's correlation (specification,
*Relocation*). Any other request starts from the centre-tap setting.

Lane enables
------------

From release 1.2 an enabled lane joins the filter through the join
sequencer of the Karibib-EQ specification (section *Soft start*). A run
starts at every rise of ``STATUS.SEG_LOCK`` together with the filled input
buffer, that is at the first lock, at a lock after a loss of lock, and after
a soft reset or BIST once lock returns. Counting the symbols that the
equalizer serves in a run from 0, the lanes join at symbols 4, 8, 12 and so
on, at most three at each, in the order FFE 2, 3, 1, 4, 0, 5, then DFE 0 to
11. A lane enabled or disabled by a write while the equalizer runs joins or
leaves at the next of these symbols, and a write to ``FFE_LANES``,
``DFE_LANES_LO`` or ``DFE_LANES_HI`` is taken in the core within 8 ``clk``
cycles after the 32nd rising edge of ``spi_sclk`` of its frame. The
registers read back what was written, whether or not the lanes have joined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``RELOC_REQUEST`` written while a relocation is in progress
     - refused (``REFUSED`` set), and the running one goes on
   * - ``RELOC_REQUEST`` in the same cycle as an automatic request
     - the SPI request is taken, the automatic one is dropped and does not
       set ``REFUSED``
   * - ``RELOC_REQUEST`` written as a loss of segment lock stops the
       equalizer
     - the order is free. Before the loss the request is refused while a
       relocation runs, and is otherwise taken and ended by the loss. After
       it the request is taken, saves the centre-tap setting and waits for
       the next lock
   * - ``BIST_CONTROL`` start while BIST runs
     - ignored
   * - ``CONTROL.SOFT_RESET`` written during BIST
     - the datapath stays in reset until both end, and BIST goes on
   * - ``RELOC_REQUEST`` written while a soft reset or BIST holds the
       datapath
     - dropped, and ``STATUS`` is unchanged
   * - a lane enable write taken within one symbol of symbol 0 or of a join
       symbol
     - taken at that symbol or at the next join symbol, and the order is
       free
   * - a register write in the same cycle as a hardware status change
     - status bits are read-only, so the order is free
   * - ``RELOC_REQUEST`` taken as a profile may end, from 8,939 ``clk`` cycles
       after entry W + 642 of its field sync W reaches the core until entry
       W + 1,650 is written
     - the order is free: the request takes ``PEAK_LAG``, ``PEAK_MAGNITUDE``
       and ``MAIN_MAGNITUDE`` for its move setting, all three from that
       profile or all three from the one before. A request written after ``PROFILE_BUSY`` reads 0 takes
       them from the profile that ended
   * - ``CONTROL.AUTO``, ``RELOC_MARGIN`` or a DFE lane enable written as a
       profile may end, in the same window
     - the order is free: the profile's flag and its automatic request are
       judged with the value before or after the write
   * - a move or a move back while a profile runs
     - the profile is dropped and sets no result or flag
   * - ``PROFILE_DATA`` read while a profile writes the macro
     - the profile goes first, and the read waits for the first free cycle
       (at most 16). The value may be from either profile
   * - SPI frame while ``rst_n`` is low
     - ignored. If ``rst_n`` rises inside the frame, only the bits after the
       release are counted, so a 32-bit frame writes nothing
